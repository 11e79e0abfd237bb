# each tile at the power of its own sign-off run on the scan shift (the tile of release 1.3)
[power]
macro_mw.sth_tile = 1.563
