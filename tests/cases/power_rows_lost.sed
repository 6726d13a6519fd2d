# the copy engine's instances left out of the power table
/^u_copy\./d
