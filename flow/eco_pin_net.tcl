# The net on an instance pin named as the router prints it (ECO_PIN), for eco.sh.
read_db [expr {[string match */* $::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$::env(FLOW_BUILD)/$::env(ECO_INPUT)"}]
set block [ord::get_db_block]
set pin $::env(ECO_PIN)
set slash [string last / $pin]
set inst_name [string range $pin 0 [expr {$slash - 1}]]
set term [string range $pin [expr {$slash + 1}] end]
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
  error "eco_pin_net: no instance $inst_name"
}
set iterm [$inst findITerm $term]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "eco_pin_net: no net on $pin"
}
puts "eco_pin_net: [[$iterm getNet] getName]"
