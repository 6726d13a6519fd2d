# The metal layout's change list with one more move, onto a spare that the layout leaves tied
$a\
spare_05_nand3/A settle_floor_floor
