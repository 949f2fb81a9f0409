# Proof of the parser alignment rule

The parser registers its bound checks from the ahead stage of the read stream, a cycle before the view word that uses them. The flags are therefore formed for the alignment of the step before, and they are wrong for the step after a turn of the view. The parser relies on two rules to stay correct:

- every step that turns the view is followed by a skip step,
- a skip step sets no flag and never ends the walk.

We prove both rules on `engine_parser` alone with SymbiYosys. The property is the assertion of `tb/checks/parser_alignment.sv`, read unchanged and bound into the parser by its own `bind`, so the proof checks exactly what the simulations check. The harness `parser_proof.sv` instantiates the parser with every input free. yosys reads the RTL with `read_slang`, as synthesis does.

## Inputs

| Input | In the proof | What the engine gives |
|---|---|---|
| `rst_n` | asserted in the first step, then free | the core reset, asserted from power-up and at any time after it |
| `clock_enable` | free | the engine's clock gate, open or closed in any cycle |
| `start` | free | `parse_start`, only while the parser is ready |
| `read_data` | free | the slot word of the previous read, or a stale word |
| `frame_end`, `vxlan_port`, `geneve`, `services`, `prefix` | free | the frame length less 4, and the bank fields |
| `result_taken` | free | the release by the job and hold registers |

The reset in the first step is the only assumption. Without it the step register and the checker's history would start from any value, including states that no reset leads to. Every other input can take any value in any cycle, so every frame, bank and stall pattern of the engine is included, and many that it never gives.

## Tasks

| Task | Engine | Depth | Result | Run time |
|---|---|---|---|---|
| `prove_pdr` | abc pdr | unbounded | proved | 2 s |
| `prove_kind` | smtbmc yices, k-induction | base case 8, induction closes at 1 | proved | 1 s |
| `bmc` | smtbmc yices | 80 steps | no assertion fails | 2 min 45 s to 3 min |
| `cover` | smtbmc yices | 40 steps | 7 of 7 reached | 2 s |

We ran the proof on the parser of release 1.1 and again after its GRE and GENEVE steps came to share the list of inner types and the setting of the skip to the inner header. Both parsers gave the same results, and the covers and planted copies gave the same steps, except that abc pdr failed the `skip` copy at step 19 in one run on the first parser.

| Parser | `prove_pdr` | `prove_kind` | `bmc`, 80 steps | Load |
|---|---|---|---|---|
| release 1.1 | proved, 2 s | proved, 1 s | pass, 160 s | about 6 |
| shared inner types and skip | proved, 3 s | proved, 2 s | pass, 164 s | about 15 |
| carrier services | proved, 2 s | proved, 1 s | pass, 165 s and 181 s in two runs | about 10 in the second |

The carrier services parser adds two turns, at the control word and at the transport step of protocol 143, and the labels after GRE, which keep the alignment. The rule and the lemmas needed no change for them.

abc pdr needs no help. k-induction is undecided on the checker alone (tried at depths 8 and 20), because the checker samples only on enabled cycles. A run of held cycles repeats one state, so the induction step can start from a held state that no run reaches, whatever its length. `parser_lemmas.sv` is therefore bound into the parser for this task only. It asserts on every cycle, held or not, that the read stages fill in order, that a walking parser is reading, and that a turn seen by the checker's history is followed by a walking skip step. With these the rule is inductive in one step. The lemmas are proved along with the rule, so they add no assumption.

The bounded task runs beside the proofs, so a depth is known even when a proof does not finish. Eighty steps hold a reset, a frame start, the three read stages and a whole walk to byte 256 (about 62 view words from offset 10) with its resolve and done steps.

The covers show that the free inputs reach the turns that the rule is about. Each is reached with every input free:

| Cover | Reached at step |
|---|---|
| turn after a VXLAN header | 12 |
| turn after a GRE header with Ethernet | 12 |
| turn after a GENEVE header with Ethernet | 14 |
| turn at a control word | 8 |
| turn at protocol 143 | 12 |
| second turn of one frame, back to alignment 2 | 13 |
| GRE with an MPLS type, decapsulated | 12 |

The second turn now comes at step 13 instead of 21, because a pseudowire in a pseudowire reaches it in fewer view words than a second VXLAN header.

## Planted copies

The copies of `tb/unit/engine/plant_alignment.py` are proved with the same configuration. abc pdr and the bounded task must each fail the assertion that the copy breaks, with a counterexample trace, and k-induction must not pass.

| Copy | abc pdr | bmc | k-induction |
|---|---|---|---|
| `turn`: the VXLAN turn goes straight to the inner EtherType | fails "the next step is not a skip" at step 13 | same, step 13 | undecided |
| `skip`: a skip step decides the tunnel depth | fails "a skip step set a flag" at step 14 | same, step 14 | undecided |
| `control_word`: the control word turn goes straight to the inner EtherType | fails "the next step is not a skip" at step 9 | same, step 9 | undecided |
| `ethernet_ip`: the turn at protocol 143 goes straight to the inner EtherType | fails "the next step is not a skip" at step 16 | same, step 13 | undecided |

The `skip` copy failed at step 18 or 19 on the parsers before the carrier services, and fails at step 14 now, because the second tunnel level is reached sooner through pseudowires.

The `turn` trace is a frame with EtherType 0x0800, an IPv4 header with protocol 17 and a UDP destination port equal to `vxlan_port`. abc pdr does not always give the shortest trace. k-induction is undecided on both copies, because its base case stops at depth 8, short of either failure, and the induction step then fails.

## Running

`make parser-proof` from the top runs `prove.py`, which writes a copy of `parser_proof.sby` for the parser and for each planted copy into `build/parser-proof`, runs the 16 sby tasks with at most three solver processes at once, and prints the result of each. It fails unless both proofs pass, the bounded task reaches its depth, every cover is reached and every planted copy is caught as above. A task that times out, is stopped or gives no result is a failure, and the report then gives the depth that the bounded task reached. Each task stops after an hour (`timeout` in `parser_proof.sby`, or `--timeout`), and the make target stops the script after three hours. The release runs the target, and CI does not. It takes about 3 min, set by the bounded task.

The check was seen to fail on bad input in these ways, besides the planted copies:

- with a time-out of 20 s the bounded task stopped at 46 of 80 steps and the target failed,
- without `parser_lemmas.sv`, k-induction was undecided and the target failed, while abc pdr still proved the rule,
- with the cover depth cut to 10, no cover was reached and the target failed,
- while the script read the reached covers from the summary of sby alone, which names five at most, it reported two of the seven covers as not reached and the target failed,
- a SIGTERM to the script stopped every solver and the script exited with a failure.

## Limits

- The proof covers the two rules and nothing else. That the early flags equal the checks of the model's walk, and the parse result itself, rest on the parser unit run and the top-level testbench.
- The asynchronous reset is modelled by yosys `async2sync`, which applies it within the solver step in which it is asserted, so a reset pulse that begins and ends between two clock edges is not modelled. The engine's reset is released by a synchronizer, so its release always falls at a clock edge.
- The simulations read the RTL with Verilator and the proof with `read_slang`. A difference in how the two read the parser is not covered.
- The lemmas name `alignment.walk_before` and `alignment.align_before` inside the checker instance, so a rename there breaks the k-induction task until the lemmas follow it.
