# TOOLS
SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
# The release databases were laid out on 8 threads, and a layout repeats exactly only at the thread
# count that built it.
THREADS     ?= 8

# SYNTHESIS
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl

# LAYOUT STAGES
# Each stage is one script of flow/, run in batch with the thread count pinned.
LAYOUT_RUN = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log
# The detailed router alone may take more threads.
ROUTE_THREADS ?= 8
ROUTE_RUN = $(LAYOUT) -exit -no_splash -threads $(ROUTE_THREADS) -log

# TIMING MODELS
# The layout tool's settings for the session that writes each Liberty model.
MODEL_HOOK = tools/timing_model_hook.tcl

# SIMULATION AND EQUIVALENCE
SIM_RUN = $(SIMULATOR) sim
EQUIV_RUN = $(EQUIVALENCE) --config

# VERSIONS
# Stage keys hold these, so a new tool release reruns the flow.
TOOL_VERSIONS = $(shell $(SYNTHESIS) --version | head -1; $(LAYOUT) -version)
