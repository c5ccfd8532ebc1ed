# Trace tests at the top level, each run one simulation after its own reset

TOP_FULL_RUNS += \
  'trace_records:+scale=1 +tests=trace_records,trace_trigger +verilator+seed+$(TOP_SEED)' \
  'trace_loss:+scale=1 +tests=trace_loss +verilator+seed+$(TOP_SEED)' \
  'trace_wrap:+scale=1 +tests=trace_wrap +verilator+seed+$(TOP_SEED)' \
  'trace_clear:+scale=1 +tests=trace_clear +verilator+seed+$(TOP_SEED)'
