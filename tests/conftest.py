# Tests of the release 1.1 ECO scripts, which the present layout no longer runs
collect_ignore = ["test_frozen_cells.py", "test_register_names.py"]
