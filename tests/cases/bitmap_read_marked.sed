# every bitmap macro reads on every edge the row that port 0 marks
s/^\(    assign ram_ren\[p\]\[[01]\] = \).*;$/\11'b1;/
s/^\(    \.raddr   (\)read_slot),$/\1mark_slot[0]),/
