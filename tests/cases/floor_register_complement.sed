# the floor register takes the complement of its next value (an OR in place of the NOR)
s/^nor2 floor_d reset floor_next_n$/or2 floor_d reset floor_next_n/
