# A drive that the DFFHQN family does not have, in both the list and the set_dont_use
s/^\( *\)DFFHQNx1_ASAP7_75t_SL$/&\n\1DFFHQNx4_ASAP7_75t_L/
