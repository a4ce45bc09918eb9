{
  "comment": [
    "Changed registers whose new next state is the released next state behind a select (eco/cone.py --select).",
    "In the patched RTL the BUFFER_PEAK entry has the highest priority in the read multiplexer, and access_rdata",
    "loads read_value while read_pending is high, so for bits 7:0 the new next state is buffer_peak when",
    "read_pending and read_peak are both high, and the released next state otherwise. sign-off's equiv",
    "compares the patched netlist with the patched RTL."
  ],
  "select": [
    "u_regs.read_pending_reg",
    "u_regs.read_peak_reg"
  ],
  "flavour": "SL",
  "gate_flavour": "L",
  "registers": {
    "access_rdata[0]_reg": "u_regs.buffer_peak[0]_reg",
    "access_rdata[1]_reg": "u_regs.buffer_peak[1]_reg",
    "access_rdata[2]_reg": "u_regs.buffer_peak[2]_reg",
    "access_rdata[3]_reg": "u_regs.buffer_peak[3]_reg",
    "access_rdata[4]_reg": "u_regs.buffer_peak[4]_reg",
    "access_rdata[5]_reg": "u_regs.buffer_peak[5]_reg",
    "access_rdata[6]_reg": "u_regs.buffer_peak[6]_reg",
    "access_rdata[7]_reg": "u_regs.buffer_peak[7]_reg"
  }
}
