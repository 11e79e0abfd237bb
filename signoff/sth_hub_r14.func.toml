# each tile at the power of its own sign-off run on broadcast compare (the tile of release 1.4)
[power]
macro_mw.sth_tile = 4.69
