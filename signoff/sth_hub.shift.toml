# each tile at the power of its own sign-off run on the scan shift (tile run 035)
[power]
macro_mw.sth_tile = 1.519
