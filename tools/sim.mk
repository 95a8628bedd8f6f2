# Simulator commands

POPPY ?= poppy
STDCELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS = $(PROJECT)/rtl/models/fakeram_256x64.v $(PROJECT)/rtl/models/fakeram7_256x34.v \
  $(PROJECT)/rtl/models/fakeram_256x128.v $(GRADE_SRAM_MODELS)

# Four-state simulation without cell timing
# $(1) is the run's folder, $(2) the bench's top and $(3) its files and options. Every run has the same seed, and
# poppy exits 1 on an error or a failed assertion.
simulate = $(POPPY) sim --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) --build-threads $(THREADS) \
  --seed 1 $(3) 2>&1 | tee $(1)/sim.log

