# Core regions with demapper 0 stacked on estimator 0's box

# Both regions fit their own box of 22 multiplier sites, but not together
CORE_REGIONS = [
    ("estimator_0", 1, 1, 50, 24, ["core.carriers[0].pipeline.estimator."]),
    ("detector_0", 30, 1, 63, 26, ["core.carriers[0].pipeline.detector."]),
    ("demapper_0", 1, 1, 50, 24, ["core.carriers[0].pipeline.demapper."]),
    ("buffer_0", 101, 12, 120, 30, ["core.carriers[0].pipeline.buffer."]),
    ("estimator_1", 1, 25, 48, 46, ["core.carriers[1].pipeline.estimator."]),
    ("detector_1", 30, 24, 63, 46, ["core.carriers[1].pipeline.detector."]),
    ("demapper_1", 72, 3, 96, 22, ["core.carriers[1].pipeline.demapper."]),
    ("buffer_1", 86, 33, 120, 48, ["core.carriers[1].pipeline.buffer."]),
    ("estimator_2", 49, 33, 100, 46, ["core.carriers[2].pipeline.estimator."]),
    ("detector_2", 45, 40, 95, 64, ["core.carriers[2].pipeline.detector."]),
    ("demapper_2", 72, 50, 96, 70, ["core.carriers[2].pipeline.demapper."]),
    ("buffer_2", 80, 60, 120, 76, ["core.carriers[2].pipeline.buffer."]),
    ("estimator_3", 1, 50, 48, 72, ["core.carriers[3].pipeline.estimator."]),
    ("detector_3", 30, 66, 80, 90, ["core.carriers[3].pipeline.detector."]),
    ("demapper_3", 49, 50, 71, 72, ["core.carriers[3].pipeline.demapper."]),
    ("buffer_3", 70, 74, 120, 92, ["core.carriers[3].pipeline.buffer."]),
]
