# FOUR-STATE TESTBENCH RUN
# Called by tests/run_bench.sh --four-state with the file list, the run name and the seed.
bench_four_state_run() {
  poppy sim -f "$1" --top periconia_sfr_tb --timescale 1ns/1ps --threads 3 --seed "$3" \
    "+test=$2" +period_ns=0.709
}
