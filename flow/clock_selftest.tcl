source flow/setup.tcl
read_db $::env(CLOCK_SELFTEST_DB)
set block [ord::get_db_block]

# A spare NAND input on a clk leaf net, a load the clock report has no kind for. Spares are
# kept from repair by dont_touch, which also refuses the edit.
set clock_net [[[$block findInst spare_g000_sdfrbpq_0] findITerm CLK] getNet]
set spare [$block findInst spare_g000_nand2_0]
$spare setDoNotTouch 0
set input [$spare findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect $clock_net
puts "clock selftest: [[$input getInst] getName]/A on [$clock_net getName]"
write_db $flow_dir/clock_selftest.odb
