#!/usr/bin/env tclsh
# Reduced metal stack

if {[llength $argv] != 2} {
    puts stderr "usage: make_stack.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv kit out
set kit [file normalize $kit]
set out [file normalize $out]
set dropped {M8 M9 V7 V8 V9 Pad}
set top_layer M7

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_any {text names} {
    foreach name $names {
        if {[regexp "\\m${name}\\M" $text]} { return $name }
    }
    return ""
}

puts "make_stack: kit $kit"
puts "make_stack: output $out"
file delete -force $out
file mkdir $out/lef $out/openRoad $out/KLayout

# Link everything the cut leaves alone
foreach entry {config.mk lib gds verilog yoSys drc ram openlane constraints.sdc fakeram.cfg
               liberty_suppressions.tcl rcx_patterns.rules} {
    if {[file exists $kit/$entry]} { file link -symbolic $out/$entry $kit/$entry }
}
file link -symbolic $out/openRoad/pdn $kit/openRoad/pdn
file link -symbolic $out/openRoad/tapcell.tcl $kit/openRoad/tapcell.tcl
file link -symbolic $out/KLayout/asap7.lyp $kit/KLayout/asap7.lyp

set tech_name asap7_tech_1x_201209.lef
foreach lef [glob $kit/lef/*.lef] {
    if {[file tail $lef] ne $tech_name} { file link -symbolic $out/lef/[file tail $lef] $lef }
}

# Drop the upper layers, their vias and via rules from the technology LEF
set kept {}
set block {}
set block_name ""
set removed {}
foreach line [split [read_text $kit/lef/$tech_name] \n] {
    if {$block_name eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
        set block_name $name
        set block [list $line]
        continue
    }
    if {$block_name ne ""} {
        lappend block $line
        if {[regexp "^END\\s+$block_name\\s*$" $line]} {
            set body [join $block \n]
            set layers [regexp -all -inline {LAYER\s+\S+} $body]
            set hit [expr {$block_name in $dropped ? $block_name : [names_any [join $layers " "] $dropped]}]
            if {$hit eq ""} {
                lappend kept {*}$block
            } else {
                lappend removed $block_name
            }
            set block_name ""
        }
        continue
    }
    lappend kept $line
}
set lef_text [join $kept \n]
set left [names_any [join [lsearch -all -inline -regexp $kept {^\s*[^#]}] \n] $dropped]
if {$left ne ""} {
    puts stderr "make_stack: $left is still named in the technology LEF"
    exit 1
}
write_text $out/lef/$tech_name $lef_text
puts "make_stack: technology LEF without [join $removed {, }]"

# Parasitics of the remaining layers and vias
set rc {}
foreach line [split [read_text $kit/setRC.tcl] \n] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name in $dropped} continue
    lappend rc $line
}
set rc_text [join $rc \n]
if {[names_any $rc_text $dropped] ne ""} {
    puts stderr "make_stack: setRC.tcl still names a dropped layer"
    exit 1
}
write_text $out/setRC.tcl $rc_text
puts "make_stack: setRC.tcl for M1 to $top_layer"

# Global router layers
write_text $out/fastroute.tcl [join [list \
    "set_global_routing_layer_adjustment M2-$top_layer 0.25" \
    "set_routing_layers -clock M4-$top_layer" \
    "set_routing_layers -signal M2-$top_layer" ""] \n]
puts "make_stack: fastroute.tcl routes M2 to $top_layer"

# Routing tracks
set tracks {}
foreach line [split [read_text $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {make_tracks\s+(\S+)} $line -> layer] && $layer in $dropped} continue
    lappend tracks $line
}
write_text $out/openRoad/make_tracks.tcl [join $tracks \n]
puts "make_stack: tracks for M1 to $top_layer"

# Layer map and connectivity for streaming
set lyt [read_text $kit/KLayout/asap7.lyt]
foreach name $dropped {
    regsub -all "'$name\[.A-Z\]* : \[0-9\]+/\[0-9\]+';?" $lyt "" lyt
    regsub -all "\\s*<connection>\[^<\]*\\m$name\\M\[^<\]*</connection>" $lyt "" lyt
    regsub -all "\\s*<symbols>$name='\[^<\]*</symbols>" $lyt "" lyt
}
regsub -all {;\)} $lyt {)} lyt
regsub {<lef-files>[^<]*</lef-files>} $lyt "<lef-files>../lef/$tech_name</lef-files>" lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out/KLayout/</base-path>" lyt
set map_left [names_any [join [regexp -all -inline {layer_map\([^)]*\)|<connection>[^<]*</connection>|<symbols>[^<]*</symbols>} $lyt]] $dropped]
if {$map_left ne ""} {
    puts stderr "make_stack: $map_left is still in the KLayout technology"
    exit 1
}
write_text $out/KLayout/asap7.lyt $lyt
puts "make_stack: KLayout technology without the dropped layers"

puts "make_stack: done"
