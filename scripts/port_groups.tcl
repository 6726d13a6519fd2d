# Input port groups of the hold reports, and the group of a port by name

set port_groups {
  snoop   {snoop*}
  remap   {remap_*}
  m_axi   {m_axi_*}
  s_axil  {s_axil_*}
  ft_in   {ft_in*}
  scan    {scan_* test_mode}
}

proc port_group {name} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return [regsub {\[[0-9]+\]$} $name {}]
}
