# psb_ram128 layout settings (specification, section Wide-memory derivative); read by flow/psb/psb_ram128.tcl
