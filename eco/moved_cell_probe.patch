# Probe: a base cell swapped in place for its LVT twin, which no metal-only
# ECO may do, so sign-off's frozen check must fail on it.
resize _060361_ INVx1_ASAP7_75t_L
