# Exercises the chain-end moves of flow/lib/scan.tcl on a placed database
# (DB) without a tree: on every chain, the flop in the middle of the chain is
# moved to its end and the next one to its start, and each chain is traced
# again from scan_out to scan_in (verify_chain). With BREAK=1, the SI pin of
# one flop of chain 13 is cut after the moves, so the trace must fail.
read_db $::env(DB)
source flow/lib/scan.tcl
set block [ord::get_db_block]
set break_chain [expr {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"}]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "no scan_in ports in $::env(DB)"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [chain_flops $chain]
  set middle [expr {[llength $flops] / 2}]
  set flops [move_chain_flop $flops $middle $chain 0]
  set flops [move_chain_flop $flops $middle $chain 1]
  if {$break_chain && $chain == 13} {
    set cut [lindex $flops [expr {[llength $flops] / 3}]]
    [$cut findITerm SI] disconnect
    puts "cut SI of [$cut getName] in chain 13"
  }
  verify_chain $flops $chain
  puts [format "chain %d: %d flops traced after moving two flops to its ends" $chain [llength $flops]]
}
puts "CHAIN END MOVES PASS: $chains chains"
