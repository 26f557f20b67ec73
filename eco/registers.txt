u_link_packer.claim
