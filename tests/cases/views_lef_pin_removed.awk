# Abstract without the reg_ack pin, which the netlist and the GDS still have
$1 == "PIN" && $2 == "reg_ack" { skip = 1 }
!skip { print }
$1 == "END" && $2 == "reg_ack" { skip = 0 }
