# OWN LAYOUT CHECKS
LAYOUT_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LAYOUT_ROOT := $(abspath $(LAYOUT_SOURCE)/..)
LAYOUT_OUT ?= $(LAYOUT_ROOT)/build/layout_checks
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

LAYOUT_RESULTS ?= $(LAYOUT_ROOT)/build/flow/results/ihp-sg13g2/mezdra/base
LAYOUT_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
LAYOUT_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
LAYOUT_FILLED_GDS ?= $(LAYOUT_RESULTS)/6_final_fill.gds
LAYOUT_DRC_CORES ?= 4
LAYOUT_PENDING ?= $(LAYOUT_ROOT)/signoff/pending
LAYOUT_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# PARASITICS
# signoff: the SPEF that a full sign-off run leaves for each corner
# own: extracted here from LAYOUT_ODB with the platform's rules
# placement: estimated from placement, for a database without routing
LAYOUT_PARASITICS ?= signoff
LAYOUT_SIGNOFF_SPEF ?= $(LAYOUT_ROOT)/build/signoff/mezdra/parasitics
LAYOUT_OWN_SPEF = $(LAYOUT_OUT)/parasitics
LAYOUT_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

ifeq ($(LAYOUT_PARASITICS),own)
LAYOUT_SPEF_DIR = $(LAYOUT_OWN_SPEF)
LAYOUT_SPEF_FILES = $(addprefix $(LAYOUT_OWN_SPEF)/,$(addsuffix .spef,$(LAYOUT_CORNERS)))
else
LAYOUT_SPEF_DIR = $(LAYOUT_SIGNOFF_SPEF)
LAYOUT_SPEF_FILES =
endif
ifeq ($(LAYOUT_PARASITICS),placement)
CLOCK_TREE_PARASITICS = placement
else
CLOCK_TREE_PARASITICS = spef
endif

# The platform's rules are nominal only, so one extraction serves every
# corner.
$(LAYOUT_OWN_SPEF)/nominal.spef: $(LAYOUT_ODB) $(LAYOUT_SOURCE)/extract_parasitics.tcl
	mkdir -p $(@D)
	EXTRACT_ODB=$(LAYOUT_ODB) EXTRACT_RULES=$(LAYOUT_RULES) EXTRACT_SPEF=$@.new \
	  $(LAYOUT_OPENROAD) -no_init -no_splash -threads 4 -exit $(LAYOUT_SOURCE)/extract_parasitics.tcl \
	  >$(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }
	grep -q '^\*D_NET' $@.new || { echo "extraction found no routed net, see $(@D)/extract.log"; exit 1; }
	mv $@.new $@

$(LAYOUT_OWN_SPEF)/%.spef: $(LAYOUT_OWN_SPEF)/nominal.spef
	ln -sf nominal.spef $@

.PHONY: clock-tree tm2-spacing outline congestion pad-drc antenna-gds

clock-tree: $(LAYOUT_SPEF_FILES)
	CLOCK_TREE_ODB=$(LAYOUT_ODB) \
	CLOCK_TREE_SPEF_DIR=$(LAYOUT_SPEF_DIR) \
	CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) \
	CLOCK_TREE_CORNERS="$(LAYOUT_CORNERS)" \
	CLOCK_TREE_OUT=$(LAYOUT_OUT)/clock_tree \
	CLOCK_TREE_JOBS=3 \
	OPENROAD=$(LAYOUT_OPENROAD) \
	FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_OPENROAD) -no_init -no_splash -threads 1 -exit $(LAYOUT_SOURCE)/clock_tree.tcl

tm2-spacing:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/tm2_spacing.py $(LAYOUT_GDS) --top mezdra \
	  >$(LAYOUT_OUT)/tm2_spacing.txt 2>&1; status=$$?; cat $(LAYOUT_OUT)/tm2_spacing.txt; exit $$status

outline:
	mkdir -p $(LAYOUT_OUT)
	OUTLINE_ODB=$(LAYOUT_ODB) OUTLINE_PENDING=$(LAYOUT_PENDING) \
	  $(LAYOUT_OPENROAD) -no_init -no_splash -exit $(LAYOUT_SOURCE)/outline.tcl \
	  >$(LAYOUT_OUT)/outline.txt 2>&1; status=$$?; cat $(LAYOUT_OUT)/outline.txt; exit $$status

# KIT RULES THAT SIGN-OFF DOES NOT SEE
# The kit's decks where the pad ring's cells abut, and a strict
# copy of its antenna deck on the whole filled GDS (about a quarter of an hour).
pad-drc:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/pad_drc.py $(LAYOUT_FILLED_GDS) --top mezdra \
	  --out $(LAYOUT_OUT)/pad_drc --cores $(LAYOUT_DRC_CORES) \
	  >$(LAYOUT_OUT)/pad_drc.txt 2>&1; status=$$?; cat $(LAYOUT_OUT)/pad_drc.txt; exit $$status

antenna-gds:
	mkdir -p $(LAYOUT_OUT)
	$(LAYOUT_PYTHON) $(LAYOUT_SOURCE)/antenna_gds.py $(LAYOUT_FILLED_GDS) --top mezdra \
	  --out $(LAYOUT_OUT)/antenna_gds \
	  >$(LAYOUT_OUT)/antenna_gds.txt 2>&1; status=$$?; cat $(LAYOUT_OUT)/antenna_gds.txt; exit $$status

# CONGESTION
# Read before detailed routing, on the global-route database.
congestion:
	mkdir -p $(LAYOUT_OUT)
	CONGESTION_ODB=$(LAYOUT_RESULTS)/5_1_grt.odb CONGESTION_MAP=$(LAYOUT_OUT)/congestion.csv \
	  xvfb-run -a $(LAYOUT_OPENROAD) -no_init -no_splash -gui $(LAYOUT_SOURCE)/congestion.tcl \
	  >$(LAYOUT_OUT)/congestion.log 2>&1; status=$$?; \
	  sed -n '/^region/,$$p' $(LAYOUT_OUT)/congestion.log >$(LAYOUT_OUT)/congestion.txt; \
	  grep '^FAIL' $(LAYOUT_OUT)/congestion.log; cat $(LAYOUT_OUT)/congestion.txt; \
	  test $$status -eq 0 -a -s $(LAYOUT_OUT)/congestion.txt
