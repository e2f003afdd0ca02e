#!/usr/bin/env tclsh
# Copy of an RTL file with one register's reset removed

if {[llength $argv] != 3} {
    puts "usage: drop_reset.tcl SOURCE COPY REGISTER"
    exit 2
}
lassign $argv source copy register

set channel [open $source]
set text [read $channel]
close $channel

# Drop the single assignment of a constant to the register, which is its reset
set pattern "^\[ \t\]*$register <= \[0-9\]*'\[bdh\]\[0-9a-fA-F_\]+;\n"
set count [regsub -all -line $pattern $text "" text]
if {$count != 1} {
    puts "drop_reset: FAIL: $count constant assignments of $register in $source, expected exactly one"
    exit 1
}

file mkdir [file dirname $copy]
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "drop_reset: wrote $copy without the reset of $register"
