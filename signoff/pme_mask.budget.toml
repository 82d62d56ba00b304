# Mask partition port budgets

# Every port, from the top's registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
