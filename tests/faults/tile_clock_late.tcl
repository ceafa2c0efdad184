# deliberate test bug: the cell that drives u_tile3's clock pin in the top's
# final database becomes a delay cell, so that u_tile3 is clocked late, which
# the flat timing check must refuse; run from the project's root with
# openroad -exit -no_init tests/faults/tile_clock_late.tcl, then tests/timing/run.sh
set database build/flow/top/results/ihp-sg13g2/edinara_djt/base/6_final.odb
read_db $database
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock [[[$block findInst u_tile3] findITerm clk] getNet]
foreach iterm [$clock getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster $delay
  }
}
write_db $database
