# =====================================================================
# sim.mk  Simulator binding of the own scan and reset checks
# =====================================================================

# $(SIM_CHECK) FILELIST TOP LOG runs a four-state simulation from X with
# zero-delay cells and returns the simulator's exit code.
SIM_CHECK   := tools/hooks/sim_check.sh

# $(BENCH_RUN) FILELIST TOP LOG PLUSARGS.. runs one testbench run and
# passes on its BENCH PASS verdict alone.
BENCH_RUN   := tools/hooks/bench_run.sh
SIM_THREADS ?= 1

export SIM_THREADS
