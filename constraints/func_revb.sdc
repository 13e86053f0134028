# REVISION A
# Every functional constraint of revision A holds. The two maximum delays
# below replace its 500 ps ones, for the same ports and clock edge.
source constraints/func.sdc

# DOORBELL INPUTS, WEST EDGE
set_input_delay {*}$clk_edge -max 625 $db_in

# WQE OUTPUTS, EAST EDGE
set_output_delay {*}$clk_edge -max 625 $wqe_out
