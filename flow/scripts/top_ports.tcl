# ============================================================================
# top_ports.tcl : hold one RVT buffer at every signal port
# ============================================================================

# Every signal port keeps its own buffer, set to RVT and held, so that the
# timing repair neither folds it into the logic behind it nor swaps its Vt.
# A port that lost its buffer in placement gets a new one.
set block [ord::get_db_block]
set db    [ord::get_db]

set held 0
set added 0
set swapped 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [$bterm getName] eq "vclk" || [$bterm getName] eq "pclk"} continue
    set iterms [$net getITerms]
    set buffer ""
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^BUFx\d+f?_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        if {[llength $iterms] == 0} continue
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
                        -buffer_name port_buffer -net_name port_net]
        set buffer [$block findInst [get_full_name $buffer]]
        incr added
    }
    if {[regexp {^(BUFx\d+f?_ASAP7_75t_)(L|SL)$} [[$buffer getMaster] getName] -> size vt]} {
        $buffer swapMaster [$db findMaster ${size}R]
        incr swapped
    }
    $buffer setDoNotTouch 1
    incr held
}
puts "port buffers: $held held, $added added, $swapped set to RVT"
