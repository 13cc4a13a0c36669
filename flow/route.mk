# ROUTING
# Per-layer capacity for global routing (flow/grt.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(TXD_ROOT)/flow/grt.tcl

# REPAIR AFTER GLOBAL ROUTING
# Run D skipped this repair and signed off at -91.9 ps of setup on 1,276
# endpoints at SS, with 214 pins over the slew limit and -26.6 ps of hold at
# FF on the scan inputs. The repair runs on the global routing parasitics at
# both corners (CORNERS), with the tree's hold margin of 15 ps and its limit
# of the worst tenth of the setup endpoints (flow/cts.mk). No setup margin is
# added, because on ASAP7 setup is usually 20 to 45 ps better after detailed
# routing than at global routing.
export SKIP_INCREMENTAL_REPAIR = 0

# AREA AND LEAKAGE RECOVERY
# Recovery runs before the tree (flow/recover.tcl), not here. With LVT
# and SLVT alone, repair_timing -recover_power 10 on run E's tree took 145 s
# for 2,000 paths, resized 198 cells and left every row of the stage table as
# it was (spread 160.6 ps), because the cells on the paths with room to spare
# were already the smallest allowed. With RVT loaded, the same command at 100%
# on run G's placement resized 4,545 cells and took d01 and d02 from 183.2 and
# 125.6 ps to 50.7 and 62.1 ps. The stock step here also stopped run E's
# global routing on report_power with two corners loaded (STA-0103).
export RECOVER_POWER = 0

# DETAILED ROUTING
# The router stops at its own iteration limit. Run D was cut after two passes
# with 4,857 violations left.
#
# Detailed routing and the ECO run on 12 threads (FLOW_ROUTE_THREADS in
# mk/flow.mk). The router's memory is set by the routed design and hardly by
# its threads: at 10, 20 and 30% of the first pass, 6 threads stood at 14.0,
# 25.1 and 29.9 GB against 15.8, 26.4 and 31.3 GB on 14, and took 2.1 to 2.4
# times as long (runs/route_01_density_and_router_memory.rst). Run I routed
# to convergence on 12 threads in 1 hour 52 minutes with a peak of 47.6 GB
# in its second pass, and a first attempt was stopped by the kernel at
# 48.9 GB, on a machine of 48.3 GB (runs/flow_11_run_i_routed.rst). So no
# thread count keeps the router inside the machine with room to spare, and
# nothing else large may run beside it. Twelve threads keep most of the
# speed of fourteen and leave three cores to the rest of the machine.
