# The change's flag register with its reset pin held high, so that it starts
# unknown in a four-state simulation and the first status word reads X at
# THRESHOLDS_CHANGED. The reset simulation must fail on it.
/^ sg13g2_sdfrbpq_1 spare_g03_flop0 (/,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
