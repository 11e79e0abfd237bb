# each tile at the power of its own sign-off run on broadcast compare (tile run 035)
[power]
macro_mw.sth_tile = 4.648
