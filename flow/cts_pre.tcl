# Clock tree set-up

set block [ord::get_db_block]

# Put the clock trunks on M5 and M6, over the SRAMs' M1 to M4 blockage, and estimate them there
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

# Take the SRAM clock pins off the root
# The tree builder would give the SRAMs a tree of their own, far earlier than the registers, and hold
# repair would then pad every SRAM input. cts_post.tcl hangs each SRAM on the register tree ahead of a
# clock gate of its own bank instead.
set ::srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst findITerm clk] disconnect
    lappend ::srams [$inst getName]
}
puts "cts_pre: [llength $::srams] SRAM clock pins taken off the root"
