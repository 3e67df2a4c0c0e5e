# Probe: a base cell resized in place (an INVxp33 of release 1.5 becomes an
# LVT INVx1), which no metal-only ECO may do, so sign-off's frozen check must
# fail on it.
resize _060361_ INVx1_ASAP7_75t_L
