# the ECO DEF with one fill cell a site to the east, as a base other than release 1.2's would differ
s/^\(    - FILLER_0_1000 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)56160 2160 \() N ;\)$/\156214 2160 \2/
