# Power in mode_b on the bench's stream_b run; run it with --only power.
include = "signoff/hazelnut_ldb.toml"

[power]
mode = "mode_b"
workload = "test=stream_b"
