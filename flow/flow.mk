# PHYSICAL FLOW
FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_SOURCE)/..)

MEZDRA_RTL ?= $(FLOW_ROOT)/rtl
MEZDRA_SDC ?= $(FLOW_ROOT)/constraints/mezdra_flow.sdc
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mezdra/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  MEZDRA_RTL=$(abspath $(MEZDRA_RTL)) \
  MEZDRA_SDC=$(abspath $(MEZDRA_SDC)) \
  NUM_CORES=$(FLOW_THREADS)

# STAGE INPUTS
# Each stage reruns when the content of its inputs changes, never on dates
# alone, because a checkout renews every date. The config is split at its
# stage headings, so a placement setting does not restart synthesis.
FLOW_CONFIG = $(FLOW_SOURCE)/config.mk
config_part = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(FLOW_CONFIG)

# The flow reads its own SDC and the shared parts that it sources, never the
# mode SDCs of sign-off, so a change there does not restart synthesis.
FLOW_SDC_PARTS = $(wildcard $(dir $(MEZDRA_SDC))mezdra_*.sdc)
SYNTH_INPUTS = $(sort $(wildcard $(MEZDRA_RTL)/*.sv) $(FLOW_SDC_PARTS))
FLOORPLAN_INPUTS = $(addprefix $(FLOW_SOURCE)/,floorplan.tcl pdn.tcl pad_feeds.tcl tracks.tcl fastroute.tcl scan_common.tcl scan_replace.tcl)
PLACE_INPUTS = $(addprefix $(FLOW_SOURCE)/,scan_common.tcl scan_stitch.tcl spare_cells.tcl supplies.tcl)

# From the tree on, each list names every file of this repository that the
# stage's scripts and its reports source. The place report reads no clock
# setting, since the tree is not built yet.
STAGE_REPORT = place_report.tcl clock_wires.tcl clock_pins.tcl block_diodes.tcl
CLOCK_REPORT = clock_report.tcl clock_wires.tcl
ECO_ROUTE = eco_steps.tcl fastroute.tcl pre_global_route.tcl
flow_files = $(FLOW_SDC_PARTS) $(addprefix $(FLOW_SOURCE)/,$(sort $(1)))
PLACE_REPORT_INPUTS = $(FLOW_SOURCE)/place_report.tcl
CTS_INPUTS = $(call flow_files,clock_tree.tcl clock_wires.tcl post_cts.tcl clock_pins.tcl block_diodes.tcl $(STAGE_REPORT) $(CLOCK_REPORT))
ROUTE_INPUTS = $(call flow_files,pre_global_route.tcl global_route.tcl post_route.tcl block_diodes.tcl $(STAGE_REPORT))
TAP_INPUTS = $(call flow_files,height_tap.sh height_tap.tcl height_tap_apply.tcl $(ECO_ROUTE))
SLEW_INPUTS = $(call flow_files,clock_slew.sh clock_slew.tcl block_diodes.tcl $(ECO_ROUTE))
JOIN_INPUTS = $(addprefix $(FLOW_SOURCE)/,diode_join.py diode_join_drc.tcl)
FINAL_INPUTS = $(call flow_files,$(STAGE_REPORT) $(CLOCK_REPORT))

$(FLOW_STAMPS)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) | sed 's| .*/| |'; $(call config_part,DESIGN,FLOORPLAN); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/floorplan.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOORPLAN_INPUTS) | sed 's| .*/| |'; $(call config_part,FLOORPLAN,PLACE); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/place.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PLACE_INPUTS) | sed 's| .*/| |'; $(call config_part,PLACE,CTS); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/place_report.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(PLACE_REPORT_INPUTS) | sed 's| .*/| |' >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/cts.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CTS_INPUTS) | sed 's| .*/| |'; $(call config_part,CTS,ROUTE); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/route.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ROUTE_INPUTS) | sed 's| .*/| |'; $(call config_part,ROUTE,FINISH); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/tap.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TAP_INPUTS) | sed 's| .*/| |' >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/slew.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLEW_INPUTS) | sed 's| .*/| |' >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/join.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(JOIN_INPUTS) | sed 's| .*/| |' >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_STAMPS)/final.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FINAL_INPUTS) | sed 's| .*/| |'; sed -n '/^\# FINISH$$/,$$p' $(FLOW_CONFIG); } >$@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# STAGES
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash
	@test -n "$(SYNTH_INPUTS)" -a -f $(MEZDRA_SDC) || { echo "flow: RTL or SDC missing" >&2; exit 1; }
	$(ORFS) clean_synth
	@# The flow reads a copy of the SDC in its results folder, so the files
	@# that the SDC sources must be found there too.
	mkdir -p $(FLOW_RESULTS)
	ln -sf $(filter-out $(abspath $(MEZDRA_SDC)),$(wildcard $(dir $(abspath $(MEZDRA_SDC)))*.sdc)) $(FLOW_RESULTS)/
	$(ORFS) synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

$(FLOW_STAMPS)/place_report.done: $(FLOW_STAMPS)/place_report.hash $(FLOW_STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/place_report.tcl RUN_LOG_NAME_STEM=3_report
	touch $@

# Each later stage leaves its picture and key lines in $(FLOW_WORK) as well.
stage_report = $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/place_report.tcl REPORT_STAGE=$(1) \
  RUN_LOG_NAME_STEM=$(1)_report
clock_report = for corner in slow fast; do \
    CLOCK_ODB=$(abspath $(FLOW_RESULTS))/$(1).odb CLOCK_CORNER=$$corner CLOCK_SPEF=$(2) \
      $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/clock_report.tcl RUN_LOG_NAME_STEM=$(1)_clock_$$corner \
      || exit 1; \
  done
CTS_LINES = ^(clock|sram|height|Clock (delay|pins)|Worst slack|tns|Design area|Block diodes)|RSZ-00(32|40|51|62|64)
GRT_LINES = ^(Worst slack|tns|Design area|Block diodes)|GRT-0(096|101|103|115)|[Oo]verflow|ANT-|[Aa]ntenna
ROUTE_LINES = DRT-0199|[Vv]iolations|[Aa]ntenna|ANT-|Elapsed|^Block diodes
TAP_LINES = ^tap|[Vv]iolations|ANT-
SLEW_LINES = ^clock slew|[Vv]iolations|ANT-|^Block diodes
JOIN_LINES = ^Diode join
FINAL_LINES = ^(clock|sram|height|Worst slack|tns|Design area|Block diodes)|PSM-00(40|69)
key_lines = grep -hE '$(2)' $(addprefix $(FLOW_WORK)/logs/ihp-sg13g2/mezdra/base/,$(1)) \
  >$(FLOW_WORK)/mezdra_$(3).txt

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(call stage_report,cts)
	$(call clock_report,4_cts,)
	$(call key_lines,4_1_cts.log cts_report.log 4_cts_clock_slow.log 4_cts_clock_fast.log,$(CTS_LINES),cts)
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/cts.done
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(call stage_report,grt)
	$(call key_lines,5_1_grt.log grt_report.log,$(GRT_LINES),grt)
	touch $@

# The router's own database is kept, so that the tap step can start again
# from it.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/grt.done
	$(ORFS) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_drt.odb
	$(call key_lines,5_2_route.log,$(ROUTE_LINES),route)
	touch $@

# The height window is set on the routed layout, with its own extraction,
# before fill and the final reports, and then the clock pins' slew is held to
# sign-off's limit at the typical corner. Each step writes 5_2_route.odb again,
# and the tap step's result is kept as 5_2_tap.odb.
$(FLOW_STAMPS)/tap.done: $(FLOW_STAMPS)/tap.hash $(FLOW_STAMPS)/route.done
	$(FLOW_SOURCE)/height_tap.sh $(abspath $(FLOW_RESULTS)) $(ORFS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_tap.odb
	$(call key_lines,5_4_tap_*.log,$(TAP_LINES),tap)
	touch $@

$(FLOW_STAMPS)/slew.done: $(FLOW_STAMPS)/slew.hash $(FLOW_STAMPS)/tap.done
	$(FLOW_SOURCE)/clock_slew.sh $(abspath $(FLOW_RESULTS)) $(ORFS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_slew.odb
	$(call key_lines,5_5_slew_*.log,$(SLEW_LINES),slew)
	touch $@

# Gates whose Metal2 island no diffusion joins, over the margin of the ratio
# limit, get a diode joined under that island (diode_join.py), starting from
# the slew step's database each time; the router's check then runs around
# each new cell.
JOIN_ENV = JOIN_ODB=$(abspath $(FLOW_RESULTS))/5_2_slew.odb \
  JOIN_OUTPUT=$(abspath $(FLOW_RESULTS))/5_2_route.odb \
  JOIN_REPORT=$(abspath $(FLOW_WORK))/reports/ihp-sg13g2/mezdra/base/5_6_join.txt \
  JOIN_BOXES=$(abspath $(FLOW_RESULTS))/5_6_join_boxes.txt
$(FLOW_STAMPS)/join.done: $(FLOW_STAMPS)/join.hash $(FLOW_STAMPS)/slew.done
	@test -f $(FLOW_RESULTS)/5_2_slew.odb || { echo "flow: the slew step's database is missing" >&2; exit 1; }
	mkdir -p $(FLOW_WORK)/reports/ihp-sg13g2/mezdra/base
	$(JOIN_ENV) $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/diode_join.py RUN_LOG_NAME_STEM=5_6_join
	$(JOIN_ENV) $(ORFS) run RUN_SCRIPT=$(FLOW_SOURCE)/diode_join_drc.tcl RUN_LOG_NAME_STEM=5_6_join_drc
	$(call key_lines,5_6_join.log 5_6_join_drc.log,$(JOIN_LINES),join)
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/join.done
	$(ORFS) clean_finish
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call stage_report,final)
	$(call clock_report,6_final,$(abspath $(FLOW_RESULTS))/6_final.spef)
	$(call key_lines,6_report.log final_report.log 6_final_clock_slow.log 6_final_clock_fast.log,$(FINAL_LINES),final)
	touch $@

.PHONY: synth floorplan place place-report cts grt route tap slew join final flow-clean FORCE
synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
place-report: $(FLOW_STAMPS)/place_report.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
tap: $(FLOW_STAMPS)/tap.done
slew: $(FLOW_STAMPS)/slew.done
join: $(FLOW_STAMPS)/join.done
final: $(FLOW_STAMPS)/final.done

flow-clean:
	rm -rf $(FLOW_WORK)

FORCE:
