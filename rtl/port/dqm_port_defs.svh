// Build-time defaults of the port partition
`ifndef DQM_PORT_DEFS_SVH
`define DQM_PORT_DEFS_SVH

`ifndef DQM_HEAD_DEPTH
`define DQM_HEAD_DEPTH 45
`endif

`endif
