# ----------------------------------------------------------------------
# dft.mk
# Simulator command lines of the scan, reset and BIST checks
# ----------------------------------------------------------------------

DFT_THREADS ?= 3

# dft_simulate(file list, top, log, extra options and plusargs)
# Four-state run, which ends with exit status 1 on $fatal or $error
dft_simulate = poppy sim -f $(1) --top $(2) --seed $(DFT_SEED) \
  --threads $(DFT_THREADS) --build-threads $(DFT_THREADS) $(4) > $(3) 2>&1

# Netlists run with the cells' timing blocks off, so every cell is zero delay
DFT_NETLIST_OPTIONS := -nospecify
