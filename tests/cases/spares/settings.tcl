set tile(scan_chains) 1
set tile(scan_bits) {0}
set tile(scan_max_length) 1500
set tile(spare_mix) {NAND2x1 2 NOR2x1 2 INVx1 1 BUFx2 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 AO22x1 1 SDFHx1 2}
