# Physical flow rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

PCE_STAMP := bash flow/common/stamp.sh
PCE_PLATFORM := build/platform/ihp-sg13g2
PCE_PORT_WORK := build/flow/pce_port
PCE_TOP_WORK := build/flow/pce_top
PCE_PORT_RESULTS := $(PCE_PORT_WORK)/results/ihp-sg13g2/pce_port/base
PCE_TOP_RESULTS := $(PCE_TOP_WORK)/results/ihp-sg13g2/pce_top/base
PCE_WITHDRAWN := RM_IHPSG13_1P_512x64_c2_bm_bist

# ORFS runs
# The kit variable of the shell names another kit, so it is set here.
PCE_ORFS = env PDK=ihp-sg13g2 $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
PCE_ORFS_PORT = $(PCE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_port/config.mk WORK_HOME=$(CURDIR)/$(PCE_PORT_WORK) \
	$(if $(PCE_PORT_FILES),PCE_PORT_FILES="$(PCE_PORT_FILES)")
PCE_ORFS_TOP = $(PCE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_top/config.mk WORK_HOME=$(CURDIR)/$(PCE_TOP_WORK)

.PHONY: platform synth-port floorplan-port ci-place-port place-port abstract-port
.PHONY: synth-top floorplan-top place-top check-withdrawn check-withdrawn-port
.PHONY: check-floorplan-port check-floorplan-top pce-flow-force

pce-flow-force:

# Inputs of each stage
PCE_PORT_RTL = $(or $(PCE_PORT_FILES),$(shell python3 flow/common/design_files.py $(CURDIR) port))
PCE_TOP_RTL = $(shell python3 flow/common/design_files.py $(CURDIR) top)
PCE_COMMON = flow/common/outline.mk flow/common/stamp.sh
PCE_PORT_SYNTH_IN = flow/pce_port/config.mk flow/constraints/pce_port.sdc $(PCE_PORT_RTL)
PCE_PORT_FLOORPLAN_IN = flow/pce_port/floorplan.tcl flow/pce_port/macros.tcl flow/pce_port/pins.tcl \
	flow/pce_port/pdn.tcl flow/common/outline.tcl flow/common/pins.tcl flow/common/tapcell.tcl
PCE_PORT_PLACE_IN = flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/detail_place.tcl flow/common/place_checks.tcl
PCE_TOP_SYNTH_IN = flow/pce_top/config.mk flow/constraints/pce_top.sdc $(PCE_TOP_RTL)
PCE_TOP_FLOORPLAN_IN = flow/pce_top/floorplan.tcl flow/pce_top/macros.tcl flow/pce_top/pins.tcl \
	flow/pce_top/pdn.tcl flow/common/outline.tcl flow/common/pins.tcl flow/common/tapcell.tcl

# Technology setup
platform: $(PCE_PLATFORM)/memories.mk

$(PCE_PLATFORM).key: pce-flow-force
	@$(PCE_STAMP) $@ flow/platform.tcl $(FLOW_HOME)/platforms/ihp-sg13g2

$(PCE_PLATFORM)/memories.mk: $(PCE_PLATFORM).key
	tclsh flow/platform.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(PCE_PLATFORM)
	@touch $@

# Partition synthesis
synth-port: $(PCE_PORT_WORK)/synth.done

$(PCE_PORT_WORK)/synth.key: $(PCE_PLATFORM).key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_COMMON) $(PCE_PORT_SYNTH_IN) -- $(NUM_CORES)

$(PCE_PORT_WORK)/synth.done: $(PCE_PORT_WORK)/synth.key $(PCE_PLATFORM)/memories.mk
	@rm -f $@
	$(PCE_ORFS_PORT) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PCE_PORT_RESULTS)/1_2_yosys.v $(PCE_PORT_RESULTS)/1_synth.v
	@touch $@

# Partition floorplan, macros, pins and power grid
floorplan-port: $(PCE_PORT_WORK)/floorplan.done

$(PCE_PORT_WORK)/floorplan.key: $(PCE_PORT_WORK)/synth.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_PORT_FLOORPLAN_IN)

$(PCE_PORT_WORK)/floorplan.done: $(PCE_PORT_WORK)/floorplan.key $(PCE_PORT_WORK)/synth.done
	@rm -f $@
	$(PCE_ORFS_PORT) do-floorplan
	@touch $@

# Partition global placement and its checks, as CI runs them
ci-place-port: $(PCE_PORT_WORK)/global_place.done

$(PCE_PORT_WORK)/global_place.key: $(PCE_PORT_WORK)/floorplan.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_PORT_PLACE_IN)

$(PCE_PORT_WORK)/global_place.done: $(PCE_PORT_WORK)/global_place.key $(PCE_PORT_WORK)/floorplan.done
	@rm -f $@
	$(PCE_ORFS_PORT) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PCE_ORFS_PORT) PCE_CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_3_place_checks run
	@touch $@

# Partition resizing and detailed placement
place-port: $(PCE_PORT_WORK)/place.done

$(PCE_PORT_WORK)/place.done: $(PCE_PORT_WORK)/global_place.done
	@rm -f $@
	$(PCE_ORFS_PORT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(PCE_ORFS_PORT) PCE_CHECK_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_6_place_checks run
	@touch $@

# Partition views for the top, one corner a session
abstract-port: $(PCE_PORT_WORK)/abstract.done

$(PCE_PORT_WORK)/abstract.key: $(PCE_PORT_WORK)/global_place.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/common/abstract.tcl

$(PCE_PORT_WORK)/abstract.done: $(PCE_PORT_WORK)/abstract.key $(PCE_PORT_WORK)/place.done
	@rm -f $@
	for corner in slow fast typ; do \
		$(PCE_ORFS_PORT) ABSTRACT_SOURCE=3_place CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done
	@touch $@

# Top synthesis against the partition's views
synth-top: $(PCE_TOP_WORK)/synth.done

$(PCE_TOP_WORK)/synth.key: $(PCE_PORT_WORK)/abstract.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_COMMON) $(PCE_TOP_SYNTH_IN) -- $(NUM_CORES)

$(PCE_TOP_WORK)/synth.done: $(PCE_TOP_WORK)/synth.key $(PCE_PORT_WORK)/abstract.done
	@rm -f $@
	$(PCE_ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PCE_TOP_RESULTS)/1_2_yosys.v $(PCE_TOP_RESULTS)/1_synth.v
	@touch $@

# Top floorplan and placement
floorplan-top: $(PCE_TOP_WORK)/floorplan.done

$(PCE_TOP_WORK)/floorplan.key: $(PCE_TOP_WORK)/synth.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_TOP_FLOORPLAN_IN)

$(PCE_TOP_WORK)/floorplan.done: $(PCE_TOP_WORK)/floorplan.key $(PCE_TOP_WORK)/synth.done
	@rm -f $@
	$(PCE_ORFS_TOP) do-floorplan
	@touch $@

place-top: $(PCE_TOP_WORK)/place.done

$(PCE_TOP_WORK)/place.key: $(PCE_TOP_WORK)/floorplan.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_PORT_PLACE_IN)

$(PCE_TOP_WORK)/place.done: $(PCE_TOP_WORK)/place.key $(PCE_TOP_WORK)/floorplan.done
	@rm -f $@
	$(PCE_ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PCE_ORFS_TOP) PCE_CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_3_place_checks run
	$(PCE_ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(PCE_ORFS_TOP) PCE_CHECK_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_6_place_checks run
	@touch $@

# No instance or file of the withdrawn memory
PCE_PORT_CHECKED = $(PCE_PORT_RESULTS)/1_2_yosys.v $(PCE_PORT_RESULTS)/3_place.def $(PCE_PORT_RESULTS)/3_place.v
PCE_TOP_CHECKED = $(PCE_TOP_RESULTS)/1_2_yosys.v $(PCE_TOP_RESULTS)/3_place.def $(PCE_TOP_RESULTS)/3_place.v

check-withdrawn-port: $(PCE_PORT_WORK)/place.done
	tclsh scripts/check_withdrawn_macro.tcl -macro $(PCE_WITHDRAWN) -platform $(PCE_PLATFORM) $(PCE_PORT_CHECKED)

check-withdrawn: $(PCE_PORT_WORK)/place.done $(PCE_TOP_WORK)/place.done
	tclsh scripts/check_withdrawn_macro.tcl -macro $(PCE_WITHDRAWN) -platform $(PCE_PLATFORM) \
		$(PCE_PORT_CHECKED) $(PCE_TOP_CHECKED)

# Floorplan and scan targets on the placed designs
check-floorplan-port: $(PCE_PORT_WORK)/place.done
	$(PCE_ORFS_PORT) PCE_CHECK_ODB=$(CURDIR)/$(PCE_PORT_RESULTS)/3_place.odb PCE_CHECK_LEVEL=port \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

check-floorplan-top: $(PCE_TOP_WORK)/place.done
	$(PCE_ORFS_TOP) PCE_CHECK_ODB=$(CURDIR)/$(PCE_TOP_RESULTS)/3_place.odb PCE_CHECK_LEVEL=top \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# Placement pictures for the records
PCE_IMAGE = env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl

runs/pce_port_place.png: $(PCE_PORT_WORK)/place.done
	PCE_IMAGE_ODB=$(PCE_PORT_RESULTS)/3_place.odb PCE_IMAGE_PNG=$@ PCE_IMAGE_PIXELS=360 $(PCE_IMAGE)

runs/pce_top_place.png: $(PCE_TOP_WORK)/place.done
	PCE_IMAGE_ODB=$(PCE_TOP_RESULTS)/3_place.odb PCE_IMAGE_PNG=$@ PCE_IMAGE_PIXELS=800 $(PCE_IMAGE)
