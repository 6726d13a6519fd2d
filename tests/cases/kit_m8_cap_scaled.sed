# Coupling of the first M8 OVER 0 row raised by 12% like the metals below it
/^Metal 8 OVER 0$/,/^END DIST$/s/^0\.04 0\.000113955 /0.04 0.00012763 /
