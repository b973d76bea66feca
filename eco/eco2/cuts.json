{
  "keep": ["output_silence", "tx_disable_register"],
  "replaces": {
    "tx_disable_register": {"rdata_out": "rdata_in"}
  },
  "gates": {"output_silence": "silence"},
  "layout_ports": "scan_out\\[\\d+\\]"
}
