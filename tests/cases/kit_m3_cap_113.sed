# Coupling of the first M3 OVER 0 row at 1.13 times the kit's value
/^Metal 3 OVER 0$/,/^END DIST$/s/^0\.018 0\.000108487 /0.018 0.000109456 /
