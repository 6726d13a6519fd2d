# A die 2 um wider than the one fixed at RTL freeze
s/^DIEAREA ( 0 0 ) ( 216162 145530 ) ;/DIEAREA ( 0 0 ) ( 218162 145530 ) ;/
