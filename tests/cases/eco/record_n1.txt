group case
spare u1 INVx1_ASAP7_75t_R
rerouted n1
