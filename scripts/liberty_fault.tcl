lassign $argv source target pin type table change

set channel [open $source]
set text [read $channel]
close $channel

# The table sits in the first timing group of that type within the pin's own group.
set pin_at [string first "pin(\"$pin\")" $text]
set type_at [string first "timing_type : $type;" $text $pin_at]
set table_at [string first "$table\(" $text $type_at]
set values_at [string first "values(" $text $table_at]
set end [string first ");" $text $values_at]
set next_pin [string first " pin(" $text [expr {$pin_at + 1}]]
if {$pin_at < 0 || $type_at < 0 || $table_at < 0 || $values_at < 0 || $end < 0 || ($next_pin >= 0 && $next_pin < $end)} {
    puts stderr "FAULT $source has no $table table in a $type arc of $pin"
    exit 1
}

set values [string range $text $values_at $end]
set moved [regsub -all {\-?[0-9]+\.[0-9]+} $values {[format %.4f [expr {\0 + $change}]]}]
set moved [subst -novariables -nobackslashes $moved]
set channel [open $target w]
puts -nonewline $channel [string replace $text $values_at $end $moved]
close $channel
puts "FAULT $pin $type $table moved by $change ps in $target"
puts "FAULT was $values"
puts "FAULT now $moved"
