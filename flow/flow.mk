# Physical flow rules

FLOW_HOME ?= /opt/orfs/flow
# Eight threads for every run, so that the long steps repeat
override NUM_CORES := 8

PCE_STAMP := bash flow/common/stamp.sh
PCE_PLATFORM := build/platform/ihp-sg13g2
PCE_PORT_WORK := build/flow/pce_port
PCE_TOP_WORK := build/flow/pce_top
PCE_PORT_RESULTS := $(PCE_PORT_WORK)/results/ihp-sg13g2/pce_port/base
PCE_TOP_RESULTS := $(PCE_TOP_WORK)/results/ihp-sg13g2/pce_top/base
PCE_WITHDRAWN := RM_IHPSG13_1P_512x64_c2_bm_bist
PCE_ECO_VARIANT := clock_eco
PCE_ECO_PORT_RESULTS := $(PCE_PORT_WORK)/results/ihp-sg13g2/pce_port/$(PCE_ECO_VARIANT)
PCE_ECO_VIEWS := $(PCE_PORT_WORK)/views_$(PCE_ECO_VARIANT)
PCE_ECO_PORT_DONE := build/flow/clock_eco_port.done

# ORFS runs
# The kit variable of the shell names another kit, so it is set here. The
# flow's own steps run one after another (-j1) also under make -j, since its
# do- targets do not name the steps they follow.
PCE_ORFS = env PDK=ihp-sg13g2 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)
PCE_ORFS_PORT = $(PCE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_port/config.mk WORK_HOME=$(CURDIR)/$(PCE_PORT_WORK) \
	$(if $(PCE_PORT_FILES),PCE_PORT_FILES="$(PCE_PORT_FILES)")
PCE_ORFS_TOP = $(PCE_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_top/config.mk WORK_HOME=$(CURDIR)/$(PCE_TOP_WORK) \
	$(if $(PCE_TOP_FILES),PCE_TOP_FILES="$(PCE_TOP_FILES)")

# From the clock tree on, both corners are repaired in one session.
PCE_CORNERS = CORNERS="slow fast"

.PHONY: platform synth-port floorplan-port ci-place-port place-port abstract-port
.PHONY: synth-top floorplan-top place-top check-withdrawn check-withdrawn-port check-withdrawn-final
.PHONY: check-floorplan-port check-floorplan-top pce-flow-force
.PHONY: cts-port grt-port route-port final-port views-port cts-top grt-top route-top final-top
.PHONY: views-top signoff-port signoff-top handoff timing-port timing-top

pce-flow-force:

# Inputs of each stage
PCE_PORT_RTL = $(or $(PCE_PORT_FILES),$(shell python3 flow/common/design_files.py $(CURDIR) port))
PCE_TOP_RTL = $(or $(PCE_TOP_FILES),$(shell python3 flow/common/design_files.py $(CURDIR) top))
PCE_COMMON = flow/common/outline.mk flow/common/stamp.sh flow/common/synth_gating.tcl
PCE_PORT_SYNTH_IN = flow/pce_port/config.mk flow/constraints/pce_port.sdc $(PCE_PORT_RTL)
PCE_PORT_FLOORPLAN_IN = flow/pce_port/floorplan.tcl flow/pce_port/macros.tcl flow/pce_port/pins.tcl \
	flow/pce_port/pdn.tcl flow/common/outline.tcl flow/common/pins.tcl flow/common/tapcell.tcl
PCE_ROUTE_IN =
PCE_PORT_PLACE_IN = flow/common/global_place.tcl flow/common/scan_stitch.tcl flow/common/detail_place.tcl flow/common/place_checks.tcl
PCE_TOP_SYNTH_IN = flow/pce_top/config.mk flow/constraints/pce_top.sdc $(PCE_TOP_RTL)
PCE_TOP_FLOORPLAN_IN = flow/pce_top/floorplan.tcl flow/pce_top/macros.tcl flow/pce_top/pins.tcl \
	flow/pce_top/tapcell.tcl flow/pce_top/pdn.tcl flow/common/outline.tcl flow/common/pins.tcl flow/common/tapcell.tcl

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
	md5sum $(PCE_PORT_RTL) > $(PCE_PORT_WORK)/rtl.md5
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

# Partition clock tree, with setup and hold repair on the built tree
PCE_CLOCK_IN = flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl flow/common/parasitics.tcl \
	flow/common/clock_gates.tcl

cts-port: $(PCE_PORT_WORK)/cts.done

$(PCE_PORT_WORK)/cts.key: $(PCE_PORT_WORK)/global_place.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_CLOCK_IN) flow/pce_port/clock_tree_post.tcl

$(PCE_PORT_WORK)/cts.done: $(PCE_PORT_WORK)/cts.key $(PCE_PORT_WORK)/place.done
	@rm -f $@
	$(PCE_ORFS_PORT) $(PCE_CORNERS) do-4_1_cts do-4_cts
	@touch $@

# Partition global route, which a detailed route must not start without
grt-port: $(PCE_PORT_WORK)/grt.done

$(PCE_PORT_WORK)/grt.key: $(PCE_PORT_WORK)/cts.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_ROUTE_IN)

$(PCE_PORT_WORK)/grt.done: $(PCE_PORT_WORK)/grt.key $(PCE_PORT_WORK)/cts.done
	@rm -f $@
	$(PCE_ORFS_PORT) $(PCE_CORNERS) do-5_1_grt
	@touch $@

# Partition detailed route, antenna repair and fill
route-port: $(PCE_PORT_WORK)/route.done

$(PCE_PORT_WORK)/route.done: $(PCE_PORT_WORK)/grt.done
	@rm -f $@
	$(PCE_ORFS_PORT) $(PCE_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Partition repair on the routed database, extraction and GDS
# route_repair.tcl takes the place of the fill step (6_1_fill.odb), on the
# extraction that route_extract.tcl writes in a session of its own.
PCE_EXTRACT = RUN_SCRIPT=$(CURDIR)/flow/common/route_extract.tcl RUN_LOG_NAME_STEM=5_4_route_extract run
PCE_REPAIR = RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=5_4_route_repair run

final-port: $(PCE_PORT_WORK)/final.done

$(PCE_PORT_WORK)/final.key: $(PCE_PORT_WORK)/grt.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/common/route_extract.tcl flow/common/route_repair.tcl flow/common/partition_nets.tcl

$(PCE_PORT_WORK)/final.done: $(PCE_PORT_WORK)/final.key $(PCE_PORT_WORK)/route.done
	@rm -f $@
	$(PCE_ORFS_PORT) $(PCE_CORNERS) $(PCE_EXTRACT)
	$(PCE_ORFS_PORT) $(PCE_CORNERS) $(PCE_REPAIR)
	$(PCE_ORFS_PORT) $(PCE_CORNERS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# Partition timing in both modes at both corners, one session each
timing-port: $(PCE_PORT_WORK)/final.done
	for mode in func shift; do for corner in slow fast; do \
		$(PCE_ORFS_PORT) SIGNOFF_MODE=$$mode CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/final_timing.tcl \
			RUN_LOG_NAME_STEM=final_timing_$${mode}_$$corner run > /dev/null || exit 1; \
		grep '^timing:' $(PCE_PORT_WORK)/logs/ihp-sg13g2/pce_port/base/final_timing_$${mode}_$$corner.log || exit 1; \
	done; done

# Routed partition views for the top, one corner a session
PCE_PORT_VIEWS := $(PCE_PORT_WORK)/views

views-port: $(PCE_PORT_WORK)/views.done

$(PCE_PORT_WORK)/views.key: $(PCE_PORT_WORK)/final.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/common/abstract.tcl

$(PCE_PORT_WORK)/views.done: $(PCE_PORT_WORK)/views.key $(PCE_PORT_WORK)/final.done
	@rm -f $@
	mkdir -p $(PCE_PORT_VIEWS)
	for corner in slow typ fast; do \
		$(PCE_ORFS_PORT) ABSTRACT_SOURCE=6_final PCE_VIEWS_DIR=$(CURDIR)/$(PCE_PORT_VIEWS) CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	cp $(PCE_PORT_RESULTS)/6_final.gds $(PCE_PORT_VIEWS)/pce_port.gds
	@touch $@

# Top synthesis against the partition's views
synth-top: $(PCE_TOP_WORK)/synth.done

$(PCE_TOP_WORK)/synth.key: $(PCE_PORT_WORK)/abstract.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_COMMON) $(PCE_TOP_SYNTH_IN) -- $(NUM_CORES)

$(PCE_TOP_WORK)/synth.done: $(PCE_TOP_WORK)/synth.key $(PCE_PORT_WORK)/abstract.done
	@rm -f $@
	md5sum $(PCE_TOP_RTL) > $(PCE_TOP_WORK)/rtl.md5
	$(PCE_ORFS_TOP) do-yosys-canonicalize do-yosys do-1_synth
	cp $(PCE_TOP_RESULTS)/1_2_yosys.v $(PCE_TOP_RESULTS)/1_synth.v
	@touch $@

# Top floorplan and placement against the partition's views after its clock
# ECO
# The synthesized database is written again with that LEF. The partition's
# obstructions are its wires, and its ECO moves them: in run mend_2 the top,
# routed against the views from before the ECO, had wires on five partition
# shapes that the ECO had added (sign-off lvs, macro/pce_port).
PCE_ORFS_TOP_ROUTED = $(PCE_ORFS_TOP) PCE_PARTITION=$(CURDIR)/$(PCE_ECO_VIEWS)

floorplan-top: $(PCE_TOP_WORK)/floorplan.done

$(PCE_TOP_WORK)/floorplan.key: $(PCE_TOP_WORK)/synth.key build/flow/clock_eco_port.key pce-flow-force
	@$(PCE_STAMP) $@ $< build/flow/clock_eco_port.key $(PCE_TOP_FLOORPLAN_IN)

$(PCE_TOP_WORK)/floorplan.done: $(PCE_TOP_WORK)/floorplan.key $(PCE_TOP_WORK)/synth.done $(PCE_ECO_PORT_DONE)
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) do-1_synth do-floorplan
	@touch $@

place-top: $(PCE_TOP_WORK)/place.done

$(PCE_TOP_WORK)/place.key: $(PCE_TOP_WORK)/floorplan.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_PORT_PLACE_IN) flow/pce_top/global_place.tcl

$(PCE_TOP_WORK)/place.done: $(PCE_TOP_WORK)/place.key $(PCE_TOP_WORK)/floorplan.done
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(PCE_ORFS_TOP_ROUTED) PCE_CHECK_STAGE=3_3_place_gp RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_3_place_checks run
	$(PCE_ORFS_TOP_ROUTED) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(PCE_ORFS_TOP_ROUTED) PCE_CHECK_STAGE=3_place RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl \
		RUN_LOG_NAME_STEM=3_6_place_checks run
	@touch $@

# Top clock tree, balanced to the partitions' insertion from their views
cts-top: $(PCE_TOP_WORK)/cts.done

$(PCE_TOP_WORK)/cts.key: $(PCE_TOP_WORK)/place.key pce-flow-force
	@$(PCE_STAMP) $@ $< $(PCE_CLOCK_IN) flow/common/clock_balance.tcl flow/pce_top/clock_tree_post.tcl

$(PCE_TOP_WORK)/cts.done: $(PCE_TOP_WORK)/cts.key $(PCE_TOP_WORK)/place.done
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) do-4_1_cts do-4_cts
	@touch $@

# Top global route, with antenna cells at the partitions' pins
grt-top: $(PCE_TOP_WORK)/grt.done

$(PCE_TOP_WORK)/grt.key: $(PCE_TOP_WORK)/cts.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/pce_top/global_route.tcl flow/pce_top/antenna.tcl flow/pce_top/fastroute.tcl $(PCE_ROUTE_IN)

$(PCE_TOP_WORK)/grt.done: $(PCE_TOP_WORK)/grt.key $(PCE_TOP_WORK)/cts.done
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) do-5_1_grt
	@touch $@

# Top detailed route, antenna repair and fill
route-top: $(PCE_TOP_WORK)/route.done

$(PCE_TOP_WORK)/route.done: $(PCE_TOP_WORK)/grt.done
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# Top repair on the routed database, extraction and GDS with the partitions merged in
final-top: $(PCE_TOP_WORK)/final.done

$(PCE_TOP_WORK)/final.key: $(PCE_TOP_WORK)/grt.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/common/route_extract.tcl flow/common/route_repair.tcl flow/common/partition_nets.tcl

$(PCE_TOP_WORK)/final.done: $(PCE_TOP_WORK)/final.key $(PCE_TOP_WORK)/route.done
	@rm -f $@
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) $(PCE_EXTRACT)
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) $(PCE_REPAIR)
	$(PCE_ORFS_TOP_ROUTED) $(PCE_CORNERS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@touch $@

# Clock ECO on the release databases
# clock_eco.tcl moves each clock net's sinks that lie outside a window back
# towards the aim, on the extracted routed database (runs/clock_eco.rst). It
# runs as an ECO on the frozen release: the release stages stay as they are
# and make rebuilds their databases, and this stage copies each level's
# final results to the variant clock_eco and works there. The partition
# takes its rounds first and a clean-up (clock_eco_finish.tcl) that mends
# the clock slew, fanout, shift-mode loads and timing that they left; its
# report, GDS and views are then written again from the result. The top
# takes its rounds against those views: the first takes the same number of
# delay buffers off every path from the clock pin, the others balance, and
# the same clean-up follows. The top's own stages, from its floorplan on,
# take the partition's views from after this ECO, so that the top is routed
# around the partition's final wires; the ECO's sign-off (signoff/*_eco.toml)
# judges the GDS with that partition in it.
PCE_ECO_TOP_RESULTS := $(PCE_TOP_WORK)/results/ihp-sg13g2/pce_top/$(PCE_ECO_VARIANT)
PCE_ECO_WINDOW := 0.14
PCE_ECO_PORT_ROUNDS := 1 2 3
PCE_ECO_TOP_ROUNDS := 2 3
# The partition's view counts its insertion from an ideal edge at its pin,
# while the top drives the pin through its own wire and buffer: flat timing
# of release 2.0 put the partitions' registers 0.07 to 0.095 ns later than
# the pin arrival in the top plus the middle of the view's insertion.
PCE_ECO_AIM_SHIFT := 0.08
PCE_ORFS_PORT_ECO = $(PCE_ORFS_PORT) FLOW_VARIANT=$(PCE_ECO_VARIANT)
PCE_ORFS_TOP_ECO = $(PCE_ORFS_TOP) FLOW_VARIANT=$(PCE_ECO_VARIANT) PCE_PARTITION=$(CURDIR)/$(PCE_ECO_VIEWS) \
	PCE_CLOCK_ECO_AIM=partition PCE_CLOCK_ECO_AIM_SHIFT=$(PCE_ECO_AIM_SHIFT)

# Rounds of extraction, plan and apply: $(1) ORFS call, $(2) results folder,
# $(3) rounds, $(4) further settings
define pce_eco_rounds
	for round in $(3); do \
		spef=$(CURDIR)/$(2)/5_6_clock_eco_r$$round.spef; \
		$(1) CORNERS=slow PCE_CLOCK_ECO_SPEF=$$spef RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_extract.tcl \
			RUN_LOG_NAME_STEM=5_6_clock_eco_extract_r$$round run > /dev/null || exit 1; \
		for step in plan apply; do \
			$(1) CORNERS=slow PCE_CLOCK_ECO_SPEF=$$spef PCE_CLOCK_ECO_WINDOW=$(PCE_ECO_WINDOW) \
				PCE_CLOCK_ECO_ROUND=$$round PCE_CLOCK_ECO_STEP=$$step $(4) RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco.tcl \
				RUN_LOG_NAME_STEM=5_6_clock_eco_$${step}_r$$round run > /dev/null || exit 1; \
			grep '^clock eco:' $(subst /results/,/logs/,$(2))/5_6_clock_eco_$${step}_r$$round.log || exit 1; \
		done; \
	done
endef

.PHONY: clock-eco signoff-eco-port signoff-eco-top
PCE_ECO_ROUNDS_DONE := build/flow/clock_eco.done
PCE_ECO_DONE := build/flow/clock_eco_second.done
clock-eco: $(PCE_ECO_DONE)

# The partition's rounds, its clean-up, a second and a last clean-up, each on
# the routed and extracted result of the one before, then its report, GDS
# and views
# In run mend_1 the one clean-up estimated hold at +0.023 ns and setup and
# recovery at +0.125 ns on nets that it had made without wires, and sign-off
# read hold -0.022 ns on three scan inputs, recovery -0.260 ns on the reset
# fan-out, a pin at 3.35 ns of slew and a load of 348 fF. The second round
# reads all nets extracted and repairs hold to a margin of 0.03 ns.
PCE_ECO_PORT_SECOND_HOLD := 0.03
# A last round on the second's routed result sizes the reset buffers that
# the repairs made and buffers drivers over 2.0 ns of slew at the slow
# corner. In run mend_2 the second round left recovery at -0.017 ns behind
# a new sg13g2_buf_1 (fanout9379) that drove 180 fF, and an
# sg13g2_xnor2_1 at 3.14 ns of slew, against sign-off's 2.507 ns.
PCE_ECO_PORT_LAST_SLEW := 2.0
# The last round runs twice, the second time on the first's routed and
# extracted result. In run mend_3 the last round's own moves, judged on
# wires from before them, left setup at -0.135 ns at sign-off
# (record_base_q[0] to u_drain.post_addr[34]); the repeat read -0.123 ns,
# repaired it and routed 48 nets again. A repeat changes nothing when
# nothing misses.
PCE_ECO_PORT_LAST_ROUNDS := 5_9_clock_eco_last 5_10_clock_eco_repeat
build/flow/clock_eco_port.key: $(PCE_PORT_WORK)/views.key pce-flow-force
	@$(PCE_STAMP) $@ $(PCE_PORT_WORK)/views.key flow/common/clock_eco.tcl flow/common/clock_eco_extract.tcl \
		flow/common/clock_eco_finish.tcl flow/common/legalize_changed.tcl flow/common/abstract.tcl -- $(PCE_ECO_WINDOW) $(PCE_ECO_PORT_ROUNDS) \
		$(PCE_ECO_PORT_SECOND_HOLD) $(PCE_ECO_PORT_LAST_SLEW) $(PCE_ECO_PORT_LAST_ROUNDS)

$(PCE_ECO_PORT_DONE): build/flow/clock_eco_port.key $(PCE_PORT_WORK)/views.done
	@rm -f $@
	for kind in results logs reports objects; do \
		folder=build/flow/pce_port/$$kind/ihp-sg13g2/pce_port; \
		rm -rf $$folder/$(PCE_ECO_VARIANT); \
		if [ -d $$folder/base ]; then cp -a $$folder/base $$folder/$(PCE_ECO_VARIANT); fi; \
	done
	$(call pce_eco_rounds,$(PCE_ORFS_PORT_ECO),$(PCE_ECO_PORT_RESULTS),$(PCE_ECO_PORT_ROUNDS),)
	for step in extract repair; do \
		$(PCE_ORFS_PORT_ECO) $(PCE_CORNERS) PCE_FINISH_STEP=$$step RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_finish.tcl \
			RUN_LOG_NAME_STEM=5_7_clock_eco_finish_$$step run > /dev/null || exit 1; \
		grep '^finish:' $(PCE_PORT_WORK)/logs/ihp-sg13g2/pce_port/$(PCE_ECO_VARIANT)/5_7_clock_eco_finish_$$step.log || exit 1; \
	done
	for step in extract repair; do \
		$(PCE_ORFS_PORT_ECO) $(PCE_CORNERS) PCE_FINISH_STEP=$$step PCE_FINISH_HOLD_MARGIN=$(PCE_ECO_PORT_SECOND_HOLD) \
			RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_finish.tcl RUN_LOG_NAME_STEM=5_8_clock_eco_second_$$step run > /dev/null || exit 1; \
		grep '^finish:' $(PCE_PORT_WORK)/logs/ihp-sg13g2/pce_port/$(PCE_ECO_VARIANT)/5_8_clock_eco_second_$$step.log || exit 1; \
	done
	for stem in $(PCE_ECO_PORT_LAST_ROUNDS); do for step in extract repair; do \
		$(PCE_ORFS_PORT_ECO) $(PCE_CORNERS) PCE_FINISH_STEP=$$step PCE_FINISH_HOLD_MARGIN=$(PCE_ECO_PORT_SECOND_HOLD) \
			PCE_FINISH_LAST=1 PCE_FINISH_SLEW=$(PCE_ECO_PORT_LAST_SLEW) RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_finish.tcl \
			RUN_LOG_NAME_STEM=$${stem}_$$step run > /dev/null || exit 1; \
		grep '^finish:' $(PCE_PORT_WORK)/logs/ihp-sg13g2/pce_port/$(PCE_ECO_VARIANT)/$${stem}_$$step.log || exit 1; \
	done; done
	$(PCE_ORFS_PORT_ECO) $(PCE_CORNERS) do-6_final.sdc do-6_report do-gds > /dev/null
	rm -rf $(PCE_ECO_VIEWS)
	mkdir -p $(PCE_ECO_VIEWS)
	for corner in slow typ fast; do \
		$(PCE_ORFS_PORT_ECO) ABSTRACT_SOURCE=6_final PCE_VIEWS_DIR=$(CURDIR)/$(PCE_ECO_VIEWS) CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner run > /dev/null || exit 1; \
		grep '^views:' $(PCE_PORT_WORK)/logs/ihp-sg13g2/pce_port/$(PCE_ECO_VARIANT)/views_$$corner.log || exit 1; \
	done
	cp $(PCE_ECO_PORT_RESULTS)/6_final.gds $(PCE_ECO_VIEWS)/pce_port.gds
	@touch $@

# The top's rounds against the partition's new views, its clean-up
# (clock_eco_finish.tcl), report and GDS
build/flow/clock_eco.key: build/flow/clock_eco_port.key $(PCE_TOP_WORK)/final.key pce-flow-force
	@$(PCE_STAMP) $@ build/flow/clock_eco_port.key $(PCE_TOP_WORK)/final.key flow/common/clock_eco.tcl \
		flow/common/clock_eco_extract.tcl flow/common/clock_eco_finish.tcl flow/common/legalize_changed.tcl -- $(PCE_ECO_WINDOW) \
		$(PCE_ECO_TOP_ROUNDS) $(PCE_ECO_AIM_SHIFT)

$(PCE_ECO_ROUNDS_DONE): build/flow/clock_eco.key $(PCE_ECO_PORT_DONE) $(PCE_TOP_WORK)/final.done
	@rm -f $@
	for kind in results logs reports objects; do \
		folder=build/flow/pce_top/$$kind/ihp-sg13g2/pce_top; \
		rm -rf $$folder/$(PCE_ECO_VARIANT); \
		if [ -d $$folder/base ]; then cp -a $$folder/base $$folder/$(PCE_ECO_VARIANT); fi; \
	done
	$(call pce_eco_rounds,$(PCE_ORFS_TOP_ECO),$(PCE_ECO_TOP_RESULTS),1,PCE_CLOCK_ECO_SHIFT=1)
	$(call pce_eco_rounds,$(PCE_ORFS_TOP_ECO),$(PCE_ECO_TOP_RESULTS),$(PCE_ECO_TOP_ROUNDS),)
	for step in extract repair; do \
		$(PCE_ORFS_TOP_ECO) $(PCE_CORNERS) PCE_FINISH_STEP=$$step RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_finish.tcl \
			RUN_LOG_NAME_STEM=5_7_clock_eco_finish_$$step run > /dev/null || exit 1; \
		grep '^finish:' $(PCE_TOP_WORK)/logs/ihp-sg13g2/pce_top/$(PCE_ECO_VARIANT)/5_7_clock_eco_finish_$$step.log || exit 1; \
	done
	$(PCE_ORFS_TOP_ECO) $(PCE_CORNERS) do-6_final.sdc do-6_report do-gds > /dev/null
	@touch $@

# A second clean-up of the top on its own routed result
# The first clean-up estimates the nets that it changes, and in gate_7 it
# left a memory read path at -0.170 ns that its estimate put at +0.012 ns
# with derating; read on the extracted result, the second round saw -0.182
# ns, repaired it and routed 20 nets again. It changes nothing when nothing
# misses.
build/flow/clock_eco_second.key: build/flow/clock_eco.key pce-flow-force
	@$(PCE_STAMP) $@ build/flow/clock_eco.key flow/common/clock_eco_finish.tcl flow/common/legalize_changed.tcl

$(PCE_ECO_DONE): build/flow/clock_eco_second.key $(PCE_ECO_ROUNDS_DONE)
	@rm -f $@
	for step in extract repair; do \
		$(PCE_ORFS_TOP_ECO) $(PCE_CORNERS) PCE_FINISH_STEP=$$step RUN_SCRIPT=$(CURDIR)/flow/common/clock_eco_finish.tcl \
			RUN_LOG_NAME_STEM=5_8_clock_eco_second_$$step run > /dev/null || exit 1; \
		grep '^finish:' $(PCE_TOP_WORK)/logs/ihp-sg13g2/pce_top/$(PCE_ECO_VARIANT)/5_8_clock_eco_second_$$step.log || exit 1; \
	done
	$(PCE_ORFS_TOP_ECO) $(PCE_CORNERS) do-6_final.sdc do-6_report do-gds > /dev/null
	@touch $@

# The ECO's sign-off runs, and the settings of the own checks on its databases
PCE_ECO_CHECKS = PCE_PORT_RESULTS=$(PCE_ECO_PORT_RESULTS) PCE_TOP_RESULTS=$(PCE_ECO_TOP_RESULTS) \
	PCE_PORT_SIGNOFF=build/signoff/pce_port_eco PCE_TOP_SIGNOFF=build/signoff/pce_top_eco \
	CROSS_OUT=build/cross_level/clock_eco
# A release run records its figures in runs/signoff.csv, since any layout
# change moves them; commit the file with the run's results
PCE_SIGNOFF_RECORD ?= --record
signoff-eco-port: $(PCE_ECO_PORT_DONE)
	$(SIGNOFF) run signoff/pce_port_eco.toml -j $(SIGNOFF_CORES) $(PCE_SIGNOFF_RECORD)

signoff-eco-top: $(PCE_ECO_DONE)
	$(SIGNOFF) run signoff/pce_top_eco.toml -j $(SIGNOFF_CORES) $(PCE_SIGNOFF_RECORD)

# Hand-off views of the block from the release's databases, the ECO's
handoff: $(PCE_ECO_DONE)
	$(MAKE) --no-print-directory handoff-views PCE_PORT_RESULTS=$(PCE_ECO_PORT_RESULTS) PCE_TOP_RESULTS=$(PCE_ECO_TOP_RESULTS) \
		PCE_PORT_VIEWS=$(PCE_ECO_VIEWS) PCE_HANDOFF_DATABASES=$(PCE_ECO_DONE)

# Top timing in both modes at both corners, one session each
timing-top: $(PCE_TOP_WORK)/final.done
	for mode in func shift; do for corner in slow fast; do \
		$(PCE_ORFS_TOP_ROUTED) SIGNOFF_MODE=$$mode CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/common/final_timing.tcl \
			RUN_LOG_NAME_STEM=final_timing_$${mode}_$$corner run > /dev/null || exit 1; \
		grep '^timing:' $(PCE_TOP_WORK)/logs/ihp-sg13g2/pce_top/base/final_timing_$${mode}_$$corner.log || exit 1; \
	done; done

# Top views for the chip, one corner a session
PCE_TOP_VIEWS := $(PCE_TOP_WORK)/views

views-top: $(PCE_TOP_WORK)/views.done

$(PCE_TOP_WORK)/views.key: $(PCE_TOP_WORK)/final.key pce-flow-force
	@$(PCE_STAMP) $@ $< flow/common/abstract.tcl

$(PCE_TOP_WORK)/views.done: $(PCE_TOP_WORK)/views.key $(PCE_TOP_WORK)/final.done
	@rm -f $@
	mkdir -p $(PCE_TOP_VIEWS)
	for corner in slow typ fast; do \
		$(PCE_ORFS_TOP_ROUTED) ABSTRACT_SOURCE=6_final PCE_VIEWS_DIR=$(CURDIR)/$(PCE_TOP_VIEWS) CORNERS=$$corner \
			RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	@touch $@

# Sign-off of each level on its final database
signoff-port: $(PCE_PORT_WORK)/final.done
	$(SIGNOFF) run signoff/pce_port.toml -j $(SIGNOFF_CORES)

signoff-top: $(PCE_TOP_WORK)/final.done
	$(SIGNOFF) run signoff/pce_top.toml -j $(SIGNOFF_CORES)

# Hand-off views of the block from the databases that the results variables
# name (release 2.0's unless set)
# Each view is written from the final databases in OpenROAD sessions of its
# own, with at most PCE_HANDOFF_CORES threads. A run on copies of the
# databases points the results variables at them and sets
# PCE_HANDOFF_DATABASES empty, so that the flow is not started.
PCE_HANDOFF ?= build/handoff
PCE_HANDOFF_WORK ?= $(PCE_HANDOFF)_work
PCE_HANDOFF_CORES ?= 4
PCE_HANDOFF_DATABASES ?= $(PCE_TOP_WORK)/final.done
PCE_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PCE_KIT ?= $(PDK_ROOT)/ihp-sg13g2
PCE_HANDOFF_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PCE_GDS_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PCE_PLATFORM)/config.mk)

PCE_HANDOFF_ORFS = env PDK=ihp-sg13g2 $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(PCE_HANDOFF_CORES) PCE_HANDOFF_DIR=$(abspath $(PCE_HANDOFF))
PCE_HANDOFF_TOP = $(PCE_HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_top/config.mk \
	WORK_HOME=$(abspath $(PCE_HANDOFF_WORK))/pce_top PCE_PARTITION=$(abspath $(PCE_PORT_VIEWS)) \
	PCE_HANDOFF_ODB=$(abspath $(PCE_TOP_RESULTS))/6_final.odb
PCE_HANDOFF_PORT = $(PCE_HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/pce_port/config.mk \
	WORK_HOME=$(abspath $(PCE_HANDOFF_WORK))/pce_port PCE_HANDOFF_ODB=$(abspath $(PCE_PORT_RESULTS))/6_final.odb

# Logs of the sessions
pce_handoff_log_top = $(PCE_HANDOFF_WORK)/pce_top/logs/ihp-sg13g2/pce_top/base/$(1).log
pce_handoff_log_port = $(PCE_HANDOFF_WORK)/pce_port/logs/ihp-sg13g2/pce_port/base/$(1).log

.PHONY: check-handoff handoff-views

handoff-views: $(PCE_HANDOFF_DATABASES)
	rm -rf $(PCE_HANDOFF) $(PCE_HANDOFF_WORK)
	mkdir -p $(PCE_HANDOFF) $(PCE_HANDOFF_WORK)

	# Extract both levels at every corner
	$(PCE_HANDOFF_PORT) CORNERS="slow typ fast" RUN_SCRIPT=$(CURDIR)/flow/handoff/extract.tcl RUN_LOG_NAME_STEM=extract run \
		> /dev/null || { tail -n 20 $(call pce_handoff_log_port,extract); exit 1; }
	grep '^handoff:' $(call pce_handoff_log_port,extract)
	$(PCE_HANDOFF_TOP) CORNERS="slow typ fast" RUN_SCRIPT=$(CURDIR)/flow/handoff/extract.tcl RUN_LOG_NAME_STEM=extract run \
		> /dev/null || { tail -n 20 $(call pce_handoff_log_top,extract); exit 1; }
	grep '^handoff:' $(call pce_handoff_log_top,extract)

	# Write the timing models, one corner a session
	for corner in slow typ fast; do \
		$(PCE_HANDOFF_TOP) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/handoff/liberty.tcl RUN_LOG_NAME_STEM=liberty_$$corner run \
			> /dev/null || { tail -n 20 $(call pce_handoff_log_top,liberty_$$corner); exit 1; }; \
		grep '^handoff:' $(call pce_handoff_log_top,liberty_$$corner) || exit 1; \
	done

	# Write the constraints of each mode
	for mode in func shift; do \
		$(PCE_HANDOFF_TOP) CORNERS="slow typ fast" SIGNOFF_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl \
			RUN_LOG_NAME_STEM=sdc_$$mode run > /dev/null || { tail -n 20 $(call pce_handoff_log_top,sdc_$$mode); exit 1; }; \
		grep '^handoff:' $(call pce_handoff_log_top,sdc_$$mode) || exit 1; \
	done

	# Write the abstract and the pin order
	for script in lef pin_order; do \
		$(PCE_HANDOFF_TOP) RUN_SCRIPT=$(CURDIR)/flow/handoff/$$script.tcl RUN_LOG_NAME_STEM=$$script run \
			> /dev/null || { tail -n 20 $(call pce_handoff_log_top,$$script); exit 1; }; \
		grep '^handoff:' $(call pce_handoff_log_top,$$script) || exit 1; \
	done

	# Write the layout and the netlist
	$(PCE_LAYOUT_PYTHON) flow/handoff/gds.py --design pce_top --layout $(PCE_TOP_RESULTS)/6_final.gds \
		--library $(PCE_PORT_VIEWS)/pce_port.gds --library $(PCE_PLATFORM)/gds/$(PCE_HANDOFF_SRAM).gds \
		--allow-empty '$(PCE_GDS_ALLOW_EMPTY)' \
		--report 'pce_port|RM_IHPSG13_1P_\d+x\d+_c\d_bm_bist' --out $(PCE_HANDOFF)/pce_top.gds
	$(PYTHON) flow/handoff/netlist.py --design pce_top --out $(PCE_HANDOFF)/pce_top.v \
		$(PCE_PORT_RESULTS)/6_final.v $(PCE_TOP_RESULTS)/6_final.v

	# List the folder and check it
	cd $(PCE_HANDOFF) && find . -maxdepth 1 -type f ! -name manifest.sha256 -printf '%f\n' | sort | xargs sha256sum > manifest.sha256
	@echo "handoff: `ls $(PCE_HANDOFF) | wc -l` files in $(PCE_HANDOFF)"
	$(MAKE) --no-print-directory check-handoff

check-handoff:
	$(PCE_LAYOUT_PYTHON) flow/handoff/check_views.py --dir $(PCE_HANDOFF) --design pce_top --partition pce_port \
		--withdrawn $(PCE_WITHDRAWN) --kit $(PCE_KIT)

# No instance or file of the withdrawn memory
PCE_PORT_CHECKED = $(PCE_PORT_RESULTS)/1_2_yosys.v $(PCE_PORT_RESULTS)/3_place.def $(PCE_PORT_RESULTS)/3_place.v
PCE_TOP_CHECKED = $(PCE_TOP_RESULTS)/1_2_yosys.v $(PCE_TOP_RESULTS)/3_place.def $(PCE_TOP_RESULTS)/3_place.v

check-withdrawn-port: $(PCE_PORT_WORK)/place.done
	tclsh scripts/check_withdrawn_macro.tcl -macro $(PCE_WITHDRAWN) -platform $(PCE_PLATFORM) $(PCE_PORT_CHECKED)

check-withdrawn: $(PCE_PORT_WORK)/place.done $(PCE_TOP_WORK)/place.done
	tclsh scripts/check_withdrawn_macro.tcl -macro $(PCE_WITHDRAWN) -platform $(PCE_PLATFORM) \
		$(PCE_PORT_CHECKED) $(PCE_TOP_CHECKED)

# The same on the ECO's final netlists and DEFs
check-withdrawn-final: $(PCE_ECO_DONE)
	tclsh scripts/check_withdrawn_macro.tcl -macro $(PCE_WITHDRAWN) \
		$(foreach results,$(PCE_ECO_PORT_RESULTS) $(PCE_ECO_TOP_RESULTS),$(results)/6_final.v $(results)/6_final.def)

# Floorplan and scan targets on the placed designs
check-floorplan-port: $(PCE_PORT_WORK)/place.done
	$(PCE_ORFS_PORT) PCE_CHECK_ODB=$(CURDIR)/$(PCE_PORT_RESULTS)/3_place.odb PCE_CHECK_LEVEL=port \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

check-floorplan-top: $(PCE_TOP_WORK)/place.done
	$(PCE_ORFS_TOP_ROUTED) PCE_CHECK_ODB=$(CURDIR)/$(PCE_TOP_RESULTS)/3_place.odb PCE_CHECK_LEVEL=top \
		RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# Placement pictures for the records
PCE_IMAGE = env QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl

runs/pce_port_place.png: $(PCE_PORT_WORK)/place.done
	PCE_IMAGE_ODB=$(PCE_PORT_RESULTS)/3_place.odb PCE_IMAGE_PNG=$@ PCE_IMAGE_PIXELS=360 $(PCE_IMAGE)

runs/pce_top_place.png: $(PCE_TOP_WORK)/place.done
	PCE_IMAGE_ODB=$(PCE_TOP_RESULTS)/3_place.odb PCE_IMAGE_PNG=$@ PCE_IMAGE_PIXELS=800 $(PCE_IMAGE)

# Routed pictures for the records, reduced to 64 colours
runs/pce_port_route.png: $(PCE_PORT_WORK)/final.done
	PCE_IMAGE_ODB=$(PCE_PORT_RESULTS)/6_final.odb PCE_IMAGE_PNG=build/flow/pce_port_route.png PCE_IMAGE_PIXELS=360 $(PCE_IMAGE)
	convert build/flow/pce_port_route.png -colors 64 PNG8:$@

runs/pce_top_route.png: $(PCE_TOP_WORK)/final.done
	PCE_IMAGE_ODB=$(PCE_TOP_RESULTS)/6_final.odb PCE_IMAGE_PNG=build/flow/pce_top_route.png PCE_IMAGE_PIXELS=700 $(PCE_IMAGE)
	convert build/flow/pce_top_route.png -colors 64 PNG8:$@

runs/pce_port_eco_route.png: $(PCE_ECO_PORT_DONE)
	PCE_IMAGE_ODB=$(PCE_ECO_PORT_RESULTS)/6_final.odb PCE_IMAGE_PNG=build/flow/pce_port_eco_route.png PCE_IMAGE_PIXELS=360 $(PCE_IMAGE)
	convert build/flow/pce_port_eco_route.png -colors 64 PNG8:$@

runs/pce_top_eco_route.png: $(PCE_ECO_DONE)
	PCE_IMAGE_ODB=$(PCE_ECO_TOP_RESULTS)/6_final.odb PCE_IMAGE_PNG=build/flow/pce_top_eco_route.png PCE_IMAGE_PIXELS=700 $(PCE_IMAGE)
	convert build/flow/pce_top_eco_route.png -colors 64 PNG8:$@
