# each tile at the power of its own sign-off run on broadcast compare (the tile of ECO 1)
[power]
macro_mw.sth_tile = 4.687
