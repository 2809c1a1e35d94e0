# Irwell-OPC clock tree preparation

# Take the SRAM clock pins off the clock
# The tree builder would put the SRAMs on a macro tree and delay every register to match it. They are hung on the
# register tree once that is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "cts: took [llength $::sram_clock_pins] SRAM clock pins off the clock"
