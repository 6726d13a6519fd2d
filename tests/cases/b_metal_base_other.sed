# revision B's DEF with one fill cell a site to the east, as a base other than release 2.0's would differ
s/^\(    - FILLER_0_1005 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( \)56430 2160 \() N ;\)$/\156484 2160 \2/
