# ============================================================================
# tools.mk              Team tools and their command lines
# ============================================================================

# Synthesis
# Words after the script are name=value pairs read by synth.tcl.
SYNTH_THREADS ?= 4
SYNTH_RUN      = gatesyn --run-record $(2)/run.json tools/synth.tcl \
                 top=$(1) out=$(2) files=$(3) sdc=$(4) threads=$(SYNTH_THREADS)
synthesize     = $(SYNTH_RUN) libs='$(5)' blackbox='$(6)'

# Layout
# The flow runs its stages in the place-and-route tool, which takes
# OpenROAD's command line and scripts.
# Steps that use the tool's own options are procs in layout_hooks.tcl,
# which the layout scripts source from LAYOUT_HOOKS.
LAYOUT_EXE      := /usr/local/bin/laypnr
LAYOUT_HOOKS    := tools/layout_hooks.tcl
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_EXE) PNR_TOOL=laypnr LAYOUT_HOOKS=$(CURDIR)/$(LAYOUT_HOOKS)
LAYOUT_SESSION   = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES)

# Equivalence
# The reference is the RTL as word-level cells. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real build
# folder with ref/ and net/ below it.
reference   = gatesyn ref --top $(1) $(foreach lib,$(3),--lib $(lib)) \
              -o $(2) --findings $(2).found $(4)
equivalence = cd $(1) && eqcheck --config job.yaml > run.log 2>&1
EQUIV_JOB   = tools/equiv_job.yaml

# After scan stitching the scan outputs carry the chains, which the RTL
# ties low: they come off the reference and off a copy of the netlist, and
# the job holds scan_en and scan_mode at 0.
SCAN_REFERENCE_ARGS = --remove-port scan_out
SCAN_EQUIV_EXTRA    = constants: {scan_en: 0, scan_mode: 0}
drop_scan_outputs   = sed -e '/^ *scan_out,$$/d' \
                      -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' $(1) > $(2)

# Simulation
SIMULATE       = poppy sim

# Own checks
OWN_CHECK_THREADS ?= 4
TIMING_SESSION     = $(LAYOUT_EXE) -exit -no_init -threads $(OWN_CHECK_THREADS)
IR_SESSION         = $(LAYOUT_EXE) -exit -no_init -threads $(OWN_CHECK_THREADS)
SCAN_SIMULATE      = $(SIMULATE) --threads $(OWN_CHECK_THREADS)

# Versions, for the README
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
