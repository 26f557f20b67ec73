# Abstract with the first shape of clk shifted one M5 track (0.048 um) west of its GDS shape
$1 == "PIN" && $2 == "clk" { in_pin = 1 }
in_pin && $1 == "RECT" {
  printf "        RECT  %.3f %s %.3f %s ;\n", $2 - 0.048, $3, $4 - 0.048, $5
  in_pin = 0
  next
}
{ print }
