# each tile at the power of its own sign-off run on broadcast compare (tile run 023)
[power]
macro_mw.sth_tile = 10.565
