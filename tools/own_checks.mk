# Simulator and layout command lines of the own checks

OWN_THREADS ?= 4

# Netlist simulation
# The kit's cell models run without their specify blocks, and its SRAM models only give
# data in their functional view.
NETLIST_SIM = poppy sim -nospecify +define+FUNCTIONAL --threads $(OWN_THREADS)

# Each check's simulation
# The power runs start every flop at a random value, as silicon does, so that registers
# without a reset do not stay unknown. The script appends the start of the activity
# window in ps to the two activity runs.
SCAN_SIM = $(NETLIST_SIM) --top tb_scan_shift -I $(abspath $(OWN))/scan
XCHECK_SIM = $(NETLIST_SIM) --top tb_xcheck
GATE_PROBE_SIM = $(NETLIST_SIM) --top tb_wuppertal_tee
STALLS_WRAP_SIM = $(NETLIST_SIM) --top tb_wuppertal_tee --top tb_stalls_wrap
WORKLOAD_SIM = $(NETLIST_SIM) -initreg random:1 --top tb_wuppertal_tee --top workload_end
WORKLOAD_ACTIVITY = $(WORKLOAD_SIM) --activity $(abspath $(OWN))/power/full.saif --activity-scope tb_wuppertal_tee.dut --activity-from
IDLE_ACTIVITY = $(NETLIST_SIM) -initreg random:1 --top tb_idle --activity $(abspath $(OWN))/power/idle.saif --activity-scope tb_idle.dut --activity-from

# Bench on the RTL with assertions
# The simulator checks concurrent assertions unless --no-assert is given. The build is only
# elaborated, so that a build error is told apart from a failing run.
ASSERTION_SIM = $(NETLIST_SIM) --build-threads $(OWN_THREADS) --top $(BENCH_TOP) --top assertions_after_reset
ASSERTION_BUILD = $(ASSERTION_SIM) --lint-only
ASSERTION_FAILURE = ^(ERROR|FATAL):|assertion failed

# Layout checks from DEF
OWN_LAYOUT = openroad -threads $(OWN_THREADS) -no_splash -exit
