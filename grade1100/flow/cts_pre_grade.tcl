# SPEED GRADE 1100: BEFORE THE TREE
# Release 1.3's steps first (flow/cts_pre.tcl): the root gate, a BUFx4 beside each SRAM clock pin,
# and the clock-gate clones.
source $::env(FLOW_DIR)/cts_pre.tcl

# SCHEMA TABLE CLOCK
# The parser reads the schema table (u_mem10) in its loop. On the grade's first tree (run g1, commit
# 66df7ed) its reads into the parser's masks were the worst paths at SS: +10.5 ps at the tree step and
# +7.0 ps at the global route on the flow's estimates, while the paths into it kept +108.2 and
# +104.8 ps. Its BUFx4 took 80 ps into the 25 fF clock pin, with an 87 ps slew. A BUFx12 takes about
# 30 ps there, so the SRAM is clocked some 50 ps earlier: its reads gain that and its writes keep
# about 55 ps. Every other SRAM's reads and writes kept 36 ps or more at the global route, and they
# keep their BUFx4.
set block [ord::get_db_block]
foreach {name master} {u_mem10.u_ram_clock_buffer BUFx12_ASAP7_75t_L} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1100 "No SRAM clock buffer $name to resize"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  utl::info FLW 1101 "$name is a $master"
}
