# Port groups with the read data bus misspelt, so that its group takes no port
dict set port_groups m_axi_rdata {m_axi_rdat[*]}
