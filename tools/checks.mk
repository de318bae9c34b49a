# simulator call of the project's own sign-off scripts: {list} is a file list, {top} the testbench
SIMULATE_CHECK = $(SIMULATE) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps --seed 1 -f {list} --top {top}
