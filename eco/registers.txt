# Registers whose next state the patch changes; 'new' marks registers that 1.0 lacks
u_link_packer.claim
new u_ingress.held_before
