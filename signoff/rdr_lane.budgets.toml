# Lane port budgets, rebudgeted once from flat timing of the assembled top
# (run record rebudget). The first entry holds the least that any group
# needs, and each group's own entry tightens it to the constraint set's
# figures.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.345]
output_ns = [0.035, 0.335]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [-0.020, 0.565]
output_ns = [0.030, 0.625]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [-0.005, 0.570]

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [-0.005, 0.335]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.040, 0.480]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.005, 0.550]
output_ns = [0.035, 0.640]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [-0.005, 0.550]
