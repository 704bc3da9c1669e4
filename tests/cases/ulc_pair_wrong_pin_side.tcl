source flow/ulc_pair/settings.tcl

# Stream pins moved to the north edge
set pin_sides {
  north {str_* psum* err_* upd_* tb_* pcfg_* clk rst_n scan_*}
}
