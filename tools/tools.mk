# tools that run each step, with their options

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# thread counts are pinned so that two runs of one input give one result
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# synthesis effort: 2 is the tool's default, 3 builds twice and keeps the better
SYNTH_EFFORT ?= 2

# under SYNTH_HIERARCHY=units: the port times of an earlier run (its synth_borders.txt), and a cache
# folder that saves time only (tools/README.rst, "Synthesis by units")
SYNTH_BORDERS ?=
SYNTH_CACHE ?=

SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl
PNR_CMD = $(PNR_TOOL) -no_init -exit
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit

# version lines go into every stage's stamp, so a new tool redoes the stage
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1)

# the checks stop at a message that drops or guesses, such as a constraint that matches nothing;
# unconstrained endpoints (STA-9764) are counted by the check script itself
PNR_CHECK_CMD = $(PNR_TOOL) --no-guess --allow STA-9764 -no_init -exit
