if {[llength $argv] < 2} {
    puts stderr "usage: strip_ports.tcl NETLIST COPY \[PORT ..\]"
    exit 2
}
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

foreach port $ports {
    set header [regsub -all ",\\s*$port\\s*(?=\[,)\])" $text {} text]
    if {$header == 0} {
        set header [regsub -all "\\(\\s*$port\\s*,\\s*" $text "(" text]
    }
    set declaration [regsub -all "\\moutput(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]
    if {$header != 1 || $declaration != 1} {
        puts stderr "strip_ports: output $port is not a single port of $source"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
