# Give the first flip-flop a master that no model defines
0,/DFFHQNx1_ASAP7_75t_L /s/DFFHQNx1_ASAP7_75t_L /DFFHQNx9_ASAP7_75t_L /
