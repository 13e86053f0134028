# PORTS, revision B
[[timing.port]]                    # doorbell and configuration stream
name = ["db_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]                    # WQE issue
name = ["wqe_*"]
modes = ["func"]
output_ns = [0.0, 0.625]
