# Hand-off views

`make views` generates these files from the final database, and
`make update-views` copies them here from `build/views`. They are not edited
by hand. The sign-off run rebuilds them and compares the two (`[[rebuilt]]`
in `signoff/rxbf_slice.toml`). The files committed now come from run 10, the closing run.

| file | contents | generator |
|---|---|---|
| `rxbf_slice.lef` | abstract with the L-shaped outline as OVERLAP and the ports' antenna areas | `scripts/write_views.tcl`, `scripts/lef_outline.py` |
| `rxbf_slice_func_slow.lib` | timing model, function, 1.08 V, 125 C | `scripts/write_model.tcl` |
| `rxbf_slice_func_fast.lib` | timing model, function, 1.32 V, -40 C | `scripts/write_model.tcl` |
| `rxbf_slice_func_typ.lib` | timing model, function, 1.20 V, 25 C | `scripts/write_model.tcl` |
| `rxbf_slice_shift_slow.lib` | timing model, scan shift, 1.08 V, 125 C | `scripts/write_model.tcl` |
| `rxbf_slice_shift_fast.lib` | timing model, scan shift, 1.32 V, -40 C | `scripts/write_model.tcl` |

The GDS, the netlists, the SPEF of each corner and the SDC of each mode are
rebuilt with the others in `build/views` and are not committed. The
integration notes give the use of every view.
