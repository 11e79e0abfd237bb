0,/"workload_ns": 2\.5,/s//"workload_ns": 1075.0,/
