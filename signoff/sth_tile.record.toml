# The first-fail record's crossings (ECO 1), for every tile that holds the record: ECO 1 and release 1.3.
[[crossing]]
scheme = "synchroniser"
from = ["u_compare.first_held"]
reason = "the record's held flag reaches the apb domain through a two-stage synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_compare.first_at", "u_compare.first_miss"]
to = ["u_regs.read_data"]
reason = "the read data register takes the record only through a read select that the synchronized held flag enables; the fields change only when a record is taken, a whole clk_apb cycle before the flag can show it, or at a clear while the apb slave waits for that clear"
