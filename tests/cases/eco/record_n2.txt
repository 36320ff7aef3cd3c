group case
spare u2 INVx1_ASAP7_75t_R
rerouted n2
