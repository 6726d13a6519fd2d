# RTL copy of pme_slots.sv whose settle deadlines follow the interval in use while they run
s/deadline_q\[s\] <= deadline_base_q;/deadline_q[s] <= now_q + 17'd1;/
s/age            = now_q - deadline_pad\[s\];/age            = now_q - deadline_pad[s] - 17'(cfg_settle);/
