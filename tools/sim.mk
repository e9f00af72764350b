# FOUR-STATE SIMULATOR
# Unit test scripts take it from the environment, with a file list after -f
# and the top after --top.
FOUR_STATE_SIM := poppy sim --seed 1 --threads 4

# BENCH RUNS
# The simulator runs each run of the top's bench on the RTL. A run passes
# when its last line is BENCH PASS and the simulator exits 0.
SIM_DIR    := build/sim
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split()[0].split("=")[1] for run in json.load(open("designs/aim_slice.json"))["bench"]["plusargs"]))' 2>/dev/null)
bench_plusargs = $(shell python3 -c 'import json, sys; print(next(run for run in json.load(open("designs/aim_slice.json"))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]))' $(1))

$(SIM_DIR)/sources.f: designs/aim_slice.json
	@mkdir -p $(@D)
	python3 -c 'import json; design = json.load(open("designs/aim_slice.json")); \
	  print("\n".join(["tb/cells/ICGx1_ASAP7_75t_R.sv"] + sorted(__import__("glob").glob("macros/*.sv")) + design["files"] + design["bench"]["files"]))' > $@

.PHONY: sim $(addprefix sim-,$(BENCH_RUNS))
sim: $(addprefix sim-,$(BENCH_RUNS))

$(addprefix sim-,$(BENCH_RUNS)): sim-%: $(SIM_DIR)/sources.f
	poppy sim -f $< --top aim_slice_tb --threads 4 $(call bench_plusargs,$*) +period_ns=1.0 \
	  > $(SIM_DIR)/$*.log 2>&1 || { tail -20 $(SIM_DIR)/$*.log; exit 1; }
	@tail -1 $(SIM_DIR)/$*.log | grep -qx 'BENCH PASS' || { tail -20 $(SIM_DIR)/$*.log; exit 1; }
	@grep -h '^FIGURE' $(SIM_DIR)/$*.log || true
	@echo "$*: BENCH PASS"


# SCAN FLUSH
# checks/scan.mk runs its bench with this command; the scan flush script
# puts in the file list, the top, the seed and the thread count.
SCAN_SIM_COMMAND := poppy sim -f {files} --top {top} --seed {seed} --threads {threads}
