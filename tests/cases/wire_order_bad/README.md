# Bad cases of flow/wire_order.py

Written for the project. `make wire-order-fails` runs each and needs each to fail for its own reason:

- `split.spef`: net n_split's resistors leave pin u3:A apart from its driver; `check` must fail and name it.
- `before.def`, `after.def`: n_moved's Metal2 wire ends 0.48 um short in `after.def`; `same` must fail.
- `open_terms.txt` with `before.def`: n_open's two Metal2 pieces do not meet; `encode` must fail.
