# -----------------------------------------------------------------------------
# lead_classes.tcl
# SRAM figures of the top level for the clock lead
# -----------------------------------------------------------------------------

set sram_clocks  {*.u_mem/A_CLK}
set sram_enables {*.u_mem/A_MEN *.u_mem/A_WEN *.u_mem/A_REN}

#    class                               mode      corner  kind      objects
set path_classes {
    {"SRAM clock arrival, slow"          func_cal  slow    arrival   {[get_pins $sram_clocks]}}
    {"SRAM clock arrival, fast"          func_cal  fast    arrival   {[get_pins $sram_clocks]}}
    {"Read into registers"               func_cal  slow    max       {-from [get_pins $sram_clocks]}}
    {"Enables' setup"                    func_cal  slow    max       {-to [get_pins $sram_enables]}}
    {"Enables' setup, loss log"          func_cal  slow    max       {-to [get_pins u_mlw.u_log.u_mem/A_?EN]}}
    {"Enables' setup, weight bank 0"     func_cal  slow    max       {-to [get_pins u_fe.u_wt0.u_mem/A_?EN]}}
    {"Enables' setup, weight bank 1"     func_cal  slow    max       {-to [get_pins u_fe.u_wt1.u_mem/A_?EN]}}
    {"Enables' setup, weight bank 2"     func_cal  slow    max       {-to [get_pins u_fe.u_wt2.u_mem/A_?EN]}}
    {"Enables' setup, weight bank 3"     func_cal  slow    max       {-to [get_pins u_fe.u_wt3.u_mem/A_?EN]}}
    {"Enables' setup, threshold table"   func_cal  slow    max       {-to [get_pins u_cmp.u_thr.u_mem/A_?EN]}}
    {"Enables' setup, target masks"      func_cal  slow    max       {-to [get_pins u_cmp.u_tgt.u_mem/A_?EN]}}
    {"Enables' setup, occupancy images"  func_cal  slow    max       {-to [get_pins u_cmp.u_occ.u_mem/A_?EN]}}
    {"Inputs' setup"                     func_cal  slow    max       {-to [instance_pins *.u_mem input]}}
    {"Inputs' hold, slow"                func_cal  slow    min       {-to [instance_pins *.u_mem input]}}
    {"Inputs' hold, fast"                func_cal  fast    min       {-to [instance_pins *.u_mem input]}}
    {"Whole top"                         func_cal  slow    max       {}}
    {"Whole top, hold"                   func_cal  fast    min       {}}
}
