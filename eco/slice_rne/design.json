{
  "bench_data": ["tests/cases/fp32_add_rne.hex"]
}
