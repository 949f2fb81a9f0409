# Release 1.3 sizes for the growth report

`make growth` now reports every unit against the last release as well as against release 1.2, and it synthesizes the register unit, the tap counters and the PPS unit alone, which no stage did before. The release 1.3 baseline for that report, `runs/23-growth-release-1.3.json`, is the `build/growth/growth.json` that `make growth NO_BASELINE=1` wrote on the RTL of `3098617` with the flow of this release, the PPS unit left out of the unit list because release 1.3 does not have it. It is copied unchanged.

| Unit | LUT | FF | EBR |
|---|---|---|---|
| Parser, alone | 1,847 | 854 | 0 |
| Templates, gather and reorder buffer | 942 | 1,146 | 3 |
| Rule table | 1,488 | 1,390 | 0 |
| Rule match | 492 | 28 | 0 |
| Engine, the sum of its modules | 4,703 | 2,721 | 3 |
| Record merge | 1,690 | 335 | 0 |
| Host port | 1,134 | 1,039 | 10 |
| Record FIFO | 232 | 142 | 18 |
| Register unit, alone | 782 | 615 | 4 |
| Tap counters, one tap | 777 | 480 | 0 |

The parser and gather rows equal the growth figures of the release 1.3 run (`runs/22-release-1.3.md`). The other rows were not reported by that run, whose out-of-context stage measures the units differently.
