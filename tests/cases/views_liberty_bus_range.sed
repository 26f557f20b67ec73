# Model whose reg_addr bus type claims 11 bits, one more than the netlist port
/^  type ("reg_addr") {$/,/^  }$/ {
  s/bit_width : 10;/bit_width : 11;/
  s/bit_from : 9;/bit_from : 10;/
}
