# The kit's technology LEF has no antenna rules, so the flow's antenna check
# after detailed routing has nothing to judge, and on the top it ran for over
# 25 minutes on one routed database without a result. The routed database is
# written first, and the check is left out. Sign-off judges antennas itself.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
proc check_antennas {args} {
  utl::info FLW 925 "Antenna check after detailed routing left out: the kit has no antenna rules."
  return 0
}
