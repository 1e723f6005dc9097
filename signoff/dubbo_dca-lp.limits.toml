kind = "block"
kit = "ihp-sg13g2"

# Low-power build: power at the workload at least 10% under the MIN_COUNT
# build of release 1.2 (89.3 mW), with every limit of dubbo_dca.limits.toml.
[[goal]]
figure = "power_mw"
max = 80.0
