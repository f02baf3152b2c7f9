{
  "changed": ["u_host.u_start.acknowledge"],
  "nets": {
    "request_seen_n": {"at": [["register", "u_host.u_start.u_request_sync.q", "QN"]]},
    "report_pending_n": {"at": [["register", "u_host.u_status.report_pending", "QN"]]},
    "acknowledge_hold_n": {"at": [["register", "u_host.u_start.acknowledge", "D"], ["through", "A"]], "driver": "AO221"},
    "status_request_n": {"at": [["register", "u_host.u_status.status_request", "QN"]]},
    "snapshot_idle": {"at": [["cell", "u_host.u_status.u_snapshot_gate.u_icg", "ENA"], ["through", "A"]], "driver": "AND2"},
    "handshake_rst_n": {"at": [["register", "u_host.u_start.request", "D"], ["through", "A1"]], "driver": "INV"},
    "pending_n": {"at": [["register", "u_host.u_start.u_acknowledge_sync.q", "QN"], ["load", "AND3"]], "driver": "AND3"},
    "start_write_n": {"at": [["register", "u_host.u_start.u_acknowledge_sync.q", "QN"], ["load", "AND3"], ["through", "C"]], "driver": "INV"},
    "status_acknowledge_n": {"at": [["register", "u_host.u_status.status_acknowledge", "QN"]]},
    "copy_request": {"at": [["register", "u_host.u_status.status_acknowledge", "D"]], "driver": "NOR2"}
  },
  "flops": [
    {"register": "u_host.u_status.snapshot_report", "clock": "core_clk", "D": "snapshot_report_next", "QN": "snapshot_report_n", "near": ["snapshot_idle", "report_pending_n"]},
    {"register": "u_host.u_start.report_wait", "clock": "fab_clk", "D": "report_wait_next", "QN": "report_wait_n", "near": ["start_write_n", "pending_n", "copy_request"]}
  ],
  "gates": [
    {"output": "snapshot_load_n", "kind": "nand", "pins": {"A": "snapshot_idle", "B": "status_request_n"}},
    {"output": "snapshot_load", "kind": "inv", "pins": {"A": "snapshot_load_n"}},
    {"output": "snapshot_report_hold_n", "kind": "mux", "pins": {"A1": "snapshot_load", "A2": "report_pending_n", "B1": "snapshot_load_n", "B2": "snapshot_report_n"}},
    {"output": "snapshot_report_next", "kind": "inv", "pins": {"A": "snapshot_report_hold_n"}},
    {"output": "copy_load_n", "kind": "nand", "pins": {"A": "status_acknowledge_n", "B": "copy_request"}},
    {"output": "report_copied", "kind": "nor", "pins": {"A": "copy_load_n", "B": "snapshot_report_n"}},
    {"output": "report_wait_keep", "kind": "nor", "pins": {"A": "report_wait_n", "B": "report_copied"}},
    {"output": "report_wait_keep_n", "kind": "inv", "pins": {"A": "report_wait_keep"}},
    {"output": "report_wait_set", "kind": "nand", "pins": {"A": "start_write_n", "B": "report_wait_keep_n"}},
    {"output": "report_wait_next", "kind": "mux", "pins": {"A1": "handshake_rst_n", "A2": "report_wait_set"}},
    {"output": "start_write_wait_n", "kind": "mux", "pins": {"A1": "start_write_n", "A2": "report_wait_n"}}
  ],
  "moves": [
    {"driver_of": "acknowledge_hold_n", "cell": "AO221", "pin": "B1", "to": "request_seen_n"},
    {"driver_of": "pending_n", "cell": "AND3", "pin": "C", "to": "start_write_wait_n"}
  ]
}
