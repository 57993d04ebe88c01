# rfp top level, functional mode of the ECO revision

# The column decompressor (rows) and the aggregation unit (results) sit
# farther off in the next floorplan. The install bus moves to the west edge
# with its 320 ps kept, and every other budget is the base's.
set row_input_budget 445
set result_output_budget 485
source constraints/rfp_func.sdc
