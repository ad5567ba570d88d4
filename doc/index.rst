Matamata-PCE
============

Matamata-PCE is a four-port packet capture engine on IHP SG13G2. It stamps
every frame from four 2.5GBASE-T MACs at its start and writes it, with a
completion record, into host memory over an AXI4 write master.

.. toctree::
   :maxdepth: 2

   specification
   interface
   partition
   rebank
   protocol_models
   design_review
   integration
