# Jerez-OGF spare cell plan

# one cluster: two NAND2, two NOR2, two inverters, a buffer, an AO22 that
# serves as a 2:1 mux with one of the inverters on its select, an AOI21,
# an OAI21, and the tie cell that holds every input low
set spare_cluster {
    NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R AO22x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}

# clusters on a lattice of about 25 um over the core, and one in the
# middle of each bank channel
set spare_pitch 25.0
set spare_channels 8
