# -----------------------------------------------------------------------------
# path_classes.tcl
# Path classes of the top level
# -----------------------------------------------------------------------------

set apb_inputs    {paddr* psel penable pwrite pwdata*}
set apb_outputs   {prdata* pready pslverr}
set clamp_enables {u_iso.g_clamp*.u_clamp.u_cell/B}
set power_flops   {u_iso.iso_open* u_iso.on_flag* u_iso.rst_request*}

#    class                                          mode      corner  kind      objects
set path_classes {
    {"Whole top"                                    func_cal  slow    max       {}}
    {"512-word SRAM read, weight banks"             func_cal  slow    max       {-from [get_pins u_fe.u_wt*.u_mem/A_CLK]}}
    {"512-word SRAM read, loss log"                 func_cal  slow    max       {-from [get_pins u_mlw.u_log.u_mem/A_CLK]}}
    {"256-word SRAM read, occupancy images"         func_cal  slow    max       {-from [get_pins u_cmp.u_occ.u_mem/A_CLK]}}
    {"256-word SRAM read, threshold table"          func_cal  slow    max       {-from [get_pins u_cmp.u_thr.u_mem/A_CLK]}}
    {"256-word SRAM read, target masks"             func_cal  slow    max       {-from [get_pins u_cmp.u_tgt.u_mem/A_CLK]}}
    {"pmu_cal_iso"                                  func_cal  slow    max       {-from [get_ports pmu_cal_iso]}}
    {"pmu_cal_rst_n"                                func_cal  slow    max       {-from [get_ports pmu_cal_rst_n]}}
    {"pmu_cal_ack"                                  func_cal  slow    max       {-from [get_ports pmu_cal_ack]}}
    {"pmu_cal_iso, every end"                       func_cal  slow    ends      {-from [get_ports pmu_cal_iso]}}
    {"pmu_cal_rst_n, every end"                     func_cal  slow    ends      {-from [get_ports pmu_cal_rst_n]}}
    {"pmu_cal_ack, every end"                       func_cal  slow    ends      {-from [get_ports pmu_cal_ack]}}
    {"Partition clock gate enable"                  func_cal  slow    max       {-to [get_pins u_iso.u_clock_gate.u_cell/GATE]}}
    {"Clamps to the APB response"                   func_cal  slow    max       {-through [get_pins $clamp_enables] -to [registers u_apb.*]}}
    {"Clamps to the compare unit"                   func_cal  slow    max       {-through [get_pins $clamp_enables] -to [registers u_cmp.*]}}
    {"Partition clock gate enable, from registers"  func_cal  slow    max       {-from [registers {*}$power_flops] -to [get_pins u_iso.u_clock_gate.u_cell/GATE]}}
    {"Clamps to the APB response, from registers"   func_cal  slow    max       {-from [registers {*}$power_flops] -through [get_pins $clamp_enables] -to [registers u_apb.*]}}
    {"Clamps to the compare unit, from registers"   func_cal  slow    max       {-from [registers {*}$power_flops] -through [get_pins $clamp_enables] -to [registers u_cmp.*]}}
    {"Pixel input"                                  func_cal  slow    max       {-from [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tuser s_pix_tlast}]}}
    {"Pixel output, s_pix_tready"                   func_cal  slow    max       {-to [get_ports s_pix_tready]}}
    {"Move input, m_move_tready"                    func_cal  slow    max       {-from [get_ports m_move_tready]}}
    {"Move output"                                  func_cal  slow    max       {-to [get_ports {m_move_tdata* m_move_tvalid m_move_tlast}]}}
    {"APB input (pclk)"                             func_cal  slow    max       {-from [get_ports $apb_inputs]}}
    {"APB output (pclk)"                            func_cal  slow    max       {-to [get_ports $apb_outputs]}}
    {"Power output, pmu_cal_req"                    func_cal  slow    max       {-to [get_ports pmu_cal_req]}}
    {"Front end, product sums"                      func_cal  slow    max       {-to [registers u_fe.u_sums.sum*]}}
    {"Front end, accumulation"                      func_cal  slow    max       {-to [registers u_fe.u_accum.*]}}
    {"Front end, bank select into the products"     func_cal  slow    max       {-to [registers u_fe.u_sums.products*]}}
    {"Compare unit"                                 func_cal  slow    max       {-from [registers u_cmp.*] -to [registers u_cmp.*]}}
    {"Planner"                                      func_cal  slow    max       {-from [registers u_plan.*] -to [registers u_plan.*]}}
    {"Move and log writer"                          func_cal  slow    max       {-from [registers u_mlw.*] -to [registers u_mlw.*]}}
    {"Top into the partition"                       func_cal  slow    max       {-to [instance_pins u_cal input]}}
    {"Partition out to the top"                     func_cal  slow    max       {-through [instance_pins u_cal output]}}
    {"Crossing clk to pclk"                         func_cal  slow    max       {-from [get_clocks clk] -to [get_clocks pclk]}}
    {"Crossing pclk to clk"                         func_cal  slow    max       {-from [get_clocks pclk] -to [get_clocks clk]}}
    {"Reset ports"                                  func_cal  slow    max       {-from [get_ports {rst_n presetn}]}}
    {"Clamp enables, logic value"                   func_cal  slow    constant  {[get_pins $clamp_enables]}}
    {"Clock arrival, clk sinks"                     func_cal  slow    arrival   {[all_registers -clock_pins -rise_clock clk -edge_triggered]}}
    {"Clock arrival, SRAM clock pins"               func_cal  slow    arrival   {[get_pins *.u_mem/A_CLK]}}
    {"Clock arrival, partition clock gate"          func_cal  slow    arrival   {[get_pins u_iso.u_clock_gate.u_cell/CLK]}}
    {"Clock arrival, pclk sinks"                    func_cal  slow    arrival   {[all_registers -clock_pins -rise_clock pclk -edge_triggered]}}
    {"Whole top, hold"                              func_cal  fast    min       {}}
    {"pmu_cal_iso, hold"                            func_cal  fast    min       {-from [get_ports pmu_cal_iso]}}
    {"pmu_cal_rst_n, hold"                          func_cal  fast    min       {-from [get_ports pmu_cal_rst_n]}}
    {"pmu_cal_ack, hold"                            func_cal  fast    min       {-from [get_ports pmu_cal_ack]}}
    {"func_iso, whole top"                          func_iso  slow    max       {}}
    {"func_iso, isolation flop output"              func_iso  slow    constant  {[get_pins u_iso.iso_open*/Q]}}
    {"func_iso, clamp enables"                      func_iso  slow    constant  {[get_pins $clamp_enables]}}
    {"func_iso, partition clock gate enable"        func_iso  slow    constant  {[get_pins u_iso.u_clock_gate.u_cell/GATE]}}
    {"func_iso, clamps to the APB response"         func_iso  slow    max       {-through [get_pins $clamp_enables] -to [registers u_apb.*]}}
    {"func_iso, partition out to the top"           func_iso  slow    max       {-through [instance_pins u_cal output]}}
    {"Scan capture, worst"                          capture   slow    max       {}}
    {"Scan capture, partition reset"                capture   slow    max       {-to [get_pins u_cal/rst_n]}}
    {"Scan shift, worst"                            shift     slow    max       {}}
}
