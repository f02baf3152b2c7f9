{
  "read": {
    "ahb_hsel": 1,
    "ahb_htrans[1]": 1,
    "ahb_hready": 1,
    "u_host.u_ahb.ahb_hreadyout": 1,
    "ahb_haddr[11:0]": 20,
    "ahb_hsize[2:0]": 2,
    "ahb_hwrite": 0,
    "u_resets.u_fab_in_fab.rst_n_out": 1
  },
  "changed": [
    "u_host.u_ahb.ahb_hreadyout",
    "u_host.u_ahb.ahb_hresp",
    "u_host.u_ahb.ahb_hrdata[8]"
  ],
  "minor": {
    "u_host.u_ahb.ahb_hrdata[0]": 1,
    "u_host.u_ahb.ahb_hrdata[1]": 1,
    "u_host.u_ahb.ahb_hrdata[2]": 0,
    "u_host.u_ahb.ahb_hrdata[3]": 0
  }
}
