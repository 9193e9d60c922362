# Mezdra-WLI: RTL to GDS in IHP SG13G2

SIGNOFF_CONFIG = signoff/mezdra.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG)
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include flow/flow.mk
include tests/tests.mk
include scripts/layout.mk
include scripts/views.mk
include scripts/fill.mk

FLOW_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/mezdra/base

.PHONY: all bench function mutants check-model cases early check-placed ci signoff power-units clean

all: place

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/function

check-model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/make_cases.py

# LAYOUT CHECKS BEFORE ROUTING
early: place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
check-placed: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	CHECK_SDC=constraints/mezdra_flow.sdc \
	CHECK_LOGS=$(FLOW_WORK)/logs/ihp-sg13g2/mezdra/base \
	CHECK_CHAINS=$(FLOW_REPORTS)/scan_chains.txt \
	CHECK_CONFIG=flow/config.mk \
	CHECK_PENDING=signoff/pending \
	CHECK_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib" \
	openroad -no_init -exit scripts/check_placed.tcl

ci:
	scripts/ci.sh

# SIGN-OFF
# The signoff command and the project's own scripts on the layout. The
# checkout's commit and changes are taken before the flow starts, for the
# run's record. The views are built first, since sign-off compares them with
# the committed ones.
signoff:
	mkdir -p build/signoff
	scripts/provenance.sh >build/signoff/provenance.txt
	$(MAKE) --no-print-directory final fill
	$(MAKE) --no-print-directory views
	SIGNOFF_FLOW=$(patsubst $(CURDIR)/%,%,$(FLOW_WORK)) SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff.sh

# Power of the workload by unit, from a sign-off run's instance table
POWER_SIGNOFF ?= build/signoff/mezdra
power-units:
	$(PYTHON) scripts/power_units.py $(POWER_SIGNOFF)/power/instances.tsv $(POWER_SIGNOFF)/layout/final.v

clean:
	rm -rf build/signoff build/tests
