s/^macro_mw.sth_tile = .*/macro_mw.sth_tile = 4.672/
