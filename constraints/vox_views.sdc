# Functional mode for the block's timing models, without the outside driver

# A timing model must not hold the driver of its ports, which the top adds
# itself, so set_driving_cell is skipped while the functional mode is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source constraints/vox_func.sdc
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
