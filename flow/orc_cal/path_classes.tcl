# -----------------------------------------------------------------------------
# path_classes.tcl
# Path classes of the partition
# -----------------------------------------------------------------------------

#    class                              mode      corner  kind      objects
set path_classes {
    {"Partition, worst"                 func      slow    max       {}}
    {"Partition, histogram bank reads"  func      slow    max       {-from [get_pins u_hist*.u_mem/A_CLK]}}
    {"Partition, logic"                 func      slow    max       {-from [registers *] -to [registers *]}}
    {"Partition, hold"                  func      fast    min       {}}
    {"Partition, scan capture"          capture   slow    max       {}}
    {"Partition, scan shift"            shift     slow    max       {}}
}
