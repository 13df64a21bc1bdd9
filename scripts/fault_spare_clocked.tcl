# ==========================================================================
# fault_spare_clocked.tcl: deliberate test bug, a spare flop clocked unused
# ==========================================================================

# Joins the clock pin of an unused spare flop to the leaf nearest its
# cluster and leaves its output open, so that the leaf holds one sink more
# than the clock report's rule for spare clusters allows
read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Cluster whose nearest leaf has six sinks and whose two spare flops are unused
set cluster spare_4
set flop [$block findInst ${cluster}_sdfrbp_0]
set leaf [$block findInst {clkbuf_3_0_0_u_pass_control\/g_pending\[3\].pending_clock}]
if {$flop eq "NULL" || $leaf eq "NULL" || [[$flop findITerm Q] getNet] ne "NULL"} {
    puts "FAULT: no unused spare flop or no leaf for $cluster in $::env(FAULT_ODB)"
    exit 1
}

# The spare cells and their tie nets are do-not-touch
set clock_pin [$flop findITerm CLK]
set leaf_net  [[$leaf findITerm X] getNet]
$flop setDoNotTouch 0
[$clock_pin getNet] setDoNotTouch 0
$leaf_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $leaf_net
puts "FAULT: [$flop getName]/CLK now on [$leaf_net getName], Q open"
write_db $::env(FAULT_ODB)
