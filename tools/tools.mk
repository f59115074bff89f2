# ============================================================================
#  tools.mk
#  Commands of synthesis, layout, simulation and equivalence
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

# $(SYNTH) OUT_DIR SDC SOURCES..
SYNTH = gatesyn tools/synth.tcl

# $(call synth_ref,OUT,SOURCES): reference for the equivalence check, without
# the scan outputs that the RTL ties low, and its findings in OUT.findings
synth_ref = gatesyn ref --top $(TOP) --threads $(THREADS) --remove-port scan_out \
            $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --findings $(1).findings -o $(1) $(2)

SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
             $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
#  Place and route
# ----------------------------------------------------------------------------

# $(PNR) SCRIPT: an OpenROAD Tcl script, run from the project's root
PNR = laypnr -threads $(THREADS) -exit

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

SIM = poppy

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

# $(EQUIV) JOB, run in the job's real folder
EQUIV = eqcheck --config

# $(EQUIV_JOB) FOLDER ..: writes the job and its inputs below FOLDER
EQUIV_JOB = python3 tools/equiv_job.py

# Wall budget of one run in seconds
EQUIV_BUDGET = 420
