# Release 1.0 unit sizes, the baseline of the growth bound

The GENEVE release may grow the header-stack parser and the templates, gather and reorder buffer unit by a tenth at most, in LUTs and in EBR. This run measures both on the RTL of release 1.0 before any change, and these figures are the baseline. They are not measured again on another commit.

The RTL is that of release 1.0 (fcfc87a). It was measured in a checkout of b952a7e, which differs from fcfc87a in `rtl/` only by a comment and a reworded output register attribute in `rtl/top/bridge_io.sv`, outside the digest engine. The flow is the one that will measure the result:

- `make growth NO_BASELINE=1` synthesizes `digest_engine` with `synth_ecp5 -nowidelut`, keeping `engine_parser`, `engine_gather`, `digest_core` and `rule_match` as modules, and counts each module's cells (`flow/growth.py`). The parser is `engine_parser`. The templates, gather and reorder buffer unit is `engine_gather` without its digest core, plus the cells of `digest_engine` itself, which hold the two reorder buffer slots, the parse queue, the gather job and the record register.
- `make ooc-parser ooc-gather ooc-engine` places and routes each module alone on seed 11 at 66.7 MHz, one third above clk_core.

`runs/09-growth-baseline.json` holds the figures that `make growth` compares against.

| Unit | LUT | FF | EBR | Limit, LUT | Limit, EBR |
|---|---|---|---|---|---|
| Header-stack parser (`engine_parser`) | 1,654 | 826 | 0 | 1,819 | 0 |
| Templates, gather and reorder buffer | 926 | 826 | 3 | 1,018 | 3 |

The second row is `engine_gather` (448 LUT, 338 FF, 1 EBR for the templates) and `digest_engine` (478 LUT, 488 FF, 2 EBR for the slots). For reference, the digest core is 1,381 LUT and rule match 494 LUT in the same run.

Out of context (each unit synthesized flattened, as `make ooc` does):

| Run | LUT | FF | EBR | fmax, MHz | Target | Worst path |
|---|---|---|---|---|---|---|
| `ooc-parser` (`engine_parser`) | 1,650 | 826 | 0 | 102.6 | 66.7 | 27 steps, `align_two` to `reading` |
| `ooc-gather` (`engine_gather`, digest core included) | 1,835 | 1,031 | 1 | 98.4 | 66.7 | 25 steps, `word_take` to the CRC register |
| `ooc-engine` (`digest_engine`) | 4,337 | 2,673 | 3 | 100.3 | 66.7 | 23 steps, `word_take` to the CRC register |

The EBR limit of a tenth of 3 is below one block, so neither unit may take another EBR.
