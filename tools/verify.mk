# LIBRARIES
# The SS views of every threshold that synthesis, repair or the RVT swap can place, and the macros.
CELL_LIBRARIES = $(foreach threshold,LVT SLVT RVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                     AO_$(threshold)_SS_nldm_211120.lib.gz INVBUF_$(threshold)_SS_nldm_220122.lib.gz \
                     OA_$(threshold)_SS_nldm_211120.lib.gz SIMPLE_$(threshold)_SS_nldm_211120.lib.gz \
                     SEQ_$(threshold)_SS_nldm_220123.lib))
MACRO_LIBRARIES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CELL MODELS
# Zero-delay models written from the Liberty views. Clock gates get none, so tb/models holds them.
CELL_MODELS_RUN = $(SYNTHESIS) models $(addprefix --lib ,$(CELL_LIBRARIES)) -o

# SIMULATION
# $(call rtl_sim,TOP,FILES) and $(call netlist_sim,TOP,FILES) run a testbench. The benches have no
# timescale of their own, and a half period of 0.4705 ns rounds to zero at the default unit.
SIM_OPTIONS  = --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1
rtl_sim      = $(SIM_RUN) $(SIM_OPTIONS) --top $(1) $(2)
netlist_sim  = $(SIM_RUN) $(SIM_OPTIONS) -nospecify --top $(1) $(2)
file_list_sim = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top $(1) -f $(2)

# EQUIVALENCE
# The reference leaves out scan_out, which the RTL ties low and the scan stage stitches.
REFERENCE_RUN = $(SYNTHESIS) ref --top $(DESIGN) $(addprefix --lib ,$(CELL_LIBRARIES) $(MACRO_LIBRARIES)) \
                --remove-port scan_out
STAGES_RUN = $(SYNTHESIS) tools/equivalence_synth.tcl
EQUIVALENCE_JOB = tools/equivalence.yaml
