# OWN SIMULATIONS
TESTS_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TESTS_ROOT := $(abspath $(TESTS_SOURCE)/..)
TESTS_OUT ?= $(TESTS_ROOT)/build/tests
TESTS_JOBS ?= 4
TESTS_PYTHON ?= python3

FLOW_WORK ?= $(TESTS_ROOT)/build/flow
TESTS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mezdra/base
TESTS_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mezdra/base

# RTL from design.json unless listed here
TESTS_RTL ?=

# Gate-level runs. An empty netlist variable leaves that run out.
TESTS_SYNTH_NETLIST ?= $(firstword $(wildcard $(TESTS_RESULTS)/1_synth.v) $(TESTS_RESULTS)/1_2_yosys.v)
OCC_NETLIST ?= $(TESTS_SYNTH_NETLIST)
XCHECK_NETLIST ?= $(TESTS_SYNTH_NETLIST)

# Scan flush on the stitched design, written out from SCAN_ODB unless
# SCAN_NETLIST names a netlist (6_final.v after routing).
SCAN_CHAINS ?= $(TESTS_REPORTS)/scan_chains.txt
SCAN_ODB ?= $(TESTS_RESULTS)/3_place.odb
SCAN_NETLIST ?=

.PHONY: occ xcheck scan-flush

occ:
	$(TESTS_PYTHON) $(TESTS_SOURCE)/occ/run_occ.py --out $(TESTS_OUT)/occ --jobs $(TESTS_JOBS) \
	  $(if $(TESTS_RTL),--rtl $(TESTS_RTL)) $(if $(OCC_NETLIST),--netlist $(OCC_NETLIST))

xcheck:
	$(TESTS_PYTHON) $(TESTS_SOURCE)/xcheck/run_xcheck.py --out $(TESTS_OUT)/xcheck --jobs $(TESTS_JOBS) \
	  $(if $(TESTS_RTL),--rtl $(TESTS_RTL)) $(if $(XCHECK_NETLIST),--netlist $(XCHECK_NETLIST))

scan-flush:
	$(TESTS_PYTHON) $(TESTS_SOURCE)/scan/run_flush.py --out $(TESTS_OUT)/scan --jobs $(TESTS_JOBS) \
	  --chains $(SCAN_CHAINS) $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--odb $(SCAN_ODB))

# Flow steps on prepared databases that they cannot close. Each step must stop.
STEP_FAULTS_THREADS ?= 4
.PHONY: step-faults
step-faults:
	$(TESTS_SOURCE)/step_faults.sh $(TESTS_OUT)/step_faults $(FLOW_RESULTS) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_SOURCE)/config.mk \
	  MEZDRA_RTL=$(abspath $(MEZDRA_RTL)) MEZDRA_SDC=$(abspath $(MEZDRA_SDC)) NUM_CORES=$(STEP_FAULTS_THREADS)

# State SRAM accesses at the macro pins and lane and readout clocks while idle,
# on the RTL or on SRAM_ACCESS_NETLIST. SRAM_ACCESS_COUNTS replaces the model's
# count table, and the report gives sign-off's macro power for comparison.
SRAM_ACCESS_OUT ?= $(TESTS_ROOT)/build/sram_access
SRAM_ACCESS_NETLIST ?= $(TESTS_RESULTS)/6_final.v
SRAM_ACCESS_REPORT ?= $(TESTS_ROOT)/build/signoff/mezdra/report.json
SRAM_ACCESS_COUNTS ?=
SRAM_ACCESS = $(TESTS_PYTHON) $(TESTS_SOURCE)/sram_access/run_sram_access.py --jobs $(TESTS_JOBS) \
  --report $(SRAM_ACCESS_REPORT) $(if $(SRAM_ACCESS_COUNTS),--counts $(SRAM_ACCESS_COUNTS))

.PHONY: sram-access sram-access-netlist sram-access-faults

sram-access:
	$(SRAM_ACCESS) --out $(SRAM_ACCESS_OUT) $(if $(TESTS_RTL),--rtl $(TESTS_RTL))

sram-access-netlist:
	$(SRAM_ACCESS) --out $(SRAM_ACCESS_OUT) --netlist $(SRAM_ACCESS_NETLIST)

# Each prepared fault must fail the workload run for its own reason.
sram-access-faults:
	$(TESTS_PYTHON) $(TESTS_SOURCE)/sram_access/faults.py --out $(SRAM_ACCESS_OUT)/faults --jobs $(TESTS_JOBS)
