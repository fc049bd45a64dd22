# BANK CLOCKS OFF THE TREE
# The tree builder would give the banks a macro tree of their own, clocked
# well ahead of the lane flops, and hold repair at the bank inputs would then
# run away. The bank clock pins are taken off clk here and hung on their
# lane's register tree after the tree is built.
set block [ord::get_db_block]
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      utl::error FLW 940 "bank clocks: [$inst getName]/$pin is not connected"
    }
    set net [$term getNet]
    if {[$net getName] ne "clk"} {
      utl::error FLW 941 "bank clocks: [$inst getName]/$pin is on [$net getName], not on clk"
    }
    $term disconnect
  }
  lappend ::bank_clock_pins [$inst getName]
}
utl::info FLW 942 "bank clocks: [llength $::bank_clock_pins] banks taken off clk for the tree"

# ONE CLOCK FOR THE TREE
# With csr_clk defined on the divider's gate, the latency balancer finds no
# path to the register clock's flops (CTS-0179) and delays the whole
# divider branch by about 400 ps. Without it, csr_clk is one more gated
# branch of clk and is balanced like the others. The SDC is read again after
# the tree, which brings the generated clock back.
delete_generated_clock [get_clocks csr_clk]
