# Model in which mesh_req_valid has lost its setup arc to clk
/^    pin\("mesh_req_valid"\)/ { in_pin = 1 }
/^    pin\(/ && !/mesh_req_valid/ { in_pin = 0 }
in_pin && /^      timing\(\) \{/ { held = $0 "\n"; holding = 1; next }
holding {
  held = held $0 "\n"
  if ($0 ~ /^      \}/) {
    holding = 0
    if (held !~ /timing_type : setup_rising/) printf "%s", held
  }
  next
}
{ print }
