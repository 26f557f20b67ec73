# Netlist edit for the equivalence self-test: the drivers of mesh_ack_tag[0]
# and mesh_ack_tag[1] are swapped
s/(mesh_ack_tag\[0\])/(swapped_output_bit)/g
s/(mesh_ack_tag\[1\])/(mesh_ack_tag[0])/g
s/(swapped_output_bit)/(mesh_ack_tag[1])/g
