#include "common.h"

Log tblog;
std::string tb_plant;

bool known_plant(const std::string& name) {
  static const char* const names[] = {
      "txe-short-block", "rxf-withdrawn", "trace-address", "trace-status", "starved-trace",
      "cke-quiet", "trcd", "trp", "trc", "tras", "twr", "trrd", "trfc", "tmrd", "trefi", "power-up", "tck", "dq-hold",
      "eye-open", "memory-flip", "training-phase", "same-delay",
      "carrier-shadow-word", "carrier-inner-byte", "carrier-group-model", "carrier-group-taps", "carrier-limit-past",
      "carrier-off-word", "carrier-off-model", "carrier-off-same", "carrier-partial-model", "carrier-swap-same",
      "carrier-swap-undecided", "carrier-review-tap", "carrier-review-start", "carrier-review-pair",
      "cycle", "trigger-value", "post-count", "pre-count", "fifo-peak", "tail-bits", "readback-gap",
      "probe-word", "probe-start", "probe-rule", "probe-error", "probe-record", "probe-drop", "probe-tap",
      "reset-values", "ring-kept", "reference-word", "overflow-flag", "input-trigger", "armed-training", "memory-reset",
      "rate-records", "rate-trace",
      "gate-status", "gate-link-first", "gate-neighbour", "gate-enable-first", "gate-discard-counted",
      "gate-midframe-record", "gate-disabled-count", "gate-probe-idle", "gate-held-counters", "gate-link-down-count",
      "burst-engine", "burst-gap", "burst-preamble", "burst-no-flush", "burst-corrupt", "skew-ignored", "drift-wide",
      "skew-within",
      "rate-corrupt", "rate-no-flush", "rate-spacing", "rate-short-gap", "rate-payload", "rate-engine-1.1",
      "rate-overload", "rate-clock-offset", "rate-overload-backlog", "rate-backlog-short",
      "gap8-corrupt", "stall-long", "readback-short", "overload-neighbour",
      "short-payload", "version-1-0", "tap-reset-strict", "tap-reset-readback", "tap-reset-other", "tap-reset-status",
      "tap-reset-late", "tap-reset-readback-over", "geneve-inner-byte", "geneve-group-left", "geneve-group-model",
      "geneve-limit-shift", "geneve-limit-group", "geneve-shadow-word", "geneve-off-same", "geneve-off-word",
      "geneve-off-model", "geneve-gated-off", "geneve-gated-status", "geneve-gated-neighbour",
      "geneve-gated-undecided", "geneve-group-few", "geneve-group-taps", "geneve-frame-unsent",
      "geneve-limit-unsent", "geneve-outer-past", "swap-write-zero", "swap-loop-short", "limit-short", "swap-idle",
      "swap-same-rules", "swap-second-late", "return-idle", "match-idle-tap", "match-idle-core", "match-idle-gate",
      "match-gate-quiet", "sampling-shadow-word", "sampling-group-split", "sampling-boundary", "sampling-kept-model",
      "sampling-exempt-none", "sampling-exempt-tap", "sampling-exempt-unexercised", "sampling-count",
      "sampling-class-sum", "sampling-fraction", "sampling-swap-same", "sampling-swap-undecided", "sampling-bank-base",
      "sampling-udp-unexercised", "sampling-max-unexempt", "sampling-proof-kept", "sampling-copies-single",
      "sampling-swap-unstarted", "sampling-swap-record", "sampling-swap-count",
      "pps-limits-torn", "pps-tap-edge", "pps-timebase-miss", "pps-limits-late", "pps-reset-late",
      "pps-stall-short", "pps-pair-late", "pps-drop-early", "pps-time-read", "pps-time-reset-clears",
      "two-adapters-pps-late", "two-adapters-edges-as-seconds",
      "two-adapters-no-drift", "two-adapters-threshold-b"};
  for (const char* known : names)
    if (name == known) return true;
  return false;
}

void Log::print(const char* tag, const char* format, va_list args) {
  std::printf("%-5s %12.3f us  ", tag, to_us(now));
  std::vprintf(format, args);
  std::printf("\n");
  std::fflush(stdout);
}

void Log::error(const char* format, ...) {
  errors++;
  if (errors > max_printed) {
    if (errors == max_printed + 1) std::printf("ERROR further errors are counted, not printed\n");
    return;
  }
  va_list args;
  va_start(args, format);
  print("ERROR", format, args);
  va_end(args);
}

void Log::info(const char* format, ...) {
  va_list args;
  va_start(args, format);
  print("INFO", format, args);
  va_end(args);
}

void Log::detail(const char* format, ...) {
  if (!verbose) return;
  va_list args;
  va_start(args, format);
  print("DEBUG", format, args);
  va_end(args);
}

void Log::fatal(const char* format, ...) {
  errors++;
  char text[1024];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("ERROR %12.3f us  %s\n", to_us(now), text);
  std::fflush(stdout);
  throw Abort(text);
}
