# BUFx2 (RVT, FF) without its cell_fall table
/cell (BUFx2_ASAP7_75t_R)/,/cell (BUFx3_ASAP7_75t_R)/{
  /^ *cell_fall (/,/^        }$/d
}
