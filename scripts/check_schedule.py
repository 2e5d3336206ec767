#!/usr/bin/env python3
"""Checks the transform core's schedule table against its rules."""

import argparse
import os
import re
import sys

PERIOD = 32
RF_ENTRIES = 16
PORTS = 4
LAST_ESTIMATE = 96

# Pipeline depths of dnr_gain, counted from the cycle named
THRESHOLD_READY = 7   # after the pass-1 forward's last first-pass issue
VARIANCE_READY = 5    # after the pilot forward's last first-pass issue
LOOKUP_CYCLE = 3      # noise-table look-up, after the last first-pass issue
WIENER_NOISY = 2      # noisy column read, after the column's index stage
WIENER_READY = 4      # gained column readable, after the index stage
COUNT_READY = 2       # pass-1 weight, after the last threshold cycle
GAIN_SUM_READY = 4    # pass-2 weight, after the last column's index stage

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
WINDOW_FED = ("T_PASS1_FORWARD", "T_PILOT_A", "T_NOISY_A", "T_PILOT_B", "T_NOISY_B")


class Table:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.latency = int(re.search(r"localparam\s+LANE_LATENCY\s*=\s*(\d+)", text).group(1))
        self.codes = {}
        for name, value in re.findall(r"localparam\s+\[2:0\]\s+(T_\w+)\s*=\s*3'd(\d)", text):
            self.codes[name] = int(value)
        self.names = {value: name for name, value in self.codes.items()}
        self.issue = self.rows(text, "issue_row", 5)
        self.wiener = self.rows(text, "wiener_row", 4)

    @staticmethod
    def rows(text, function, fields):
        body = re.search(r"function\s+\[\d+:0\]\s+%s\s*;(.*?)endfunction" % function, text, re.S).group(1)
        rows = {}
        default = None
        pattern = r"(5'd(\d+)|default)\s*:\s*%s\s*=\s*(\{[^}]*\}|\w+)\s*;" % function
        for label, phase, value in re.findall(pattern, body):
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                if len(items) != fields:
                    raise SystemExit("%s: row '%s' of %s has %d fields" % (function, label, function, len(items)))
            else:
                items = None
            if label == "default":
                default = items
            else:
                if int(phase) in rows:
                    raise SystemExit("%s: phase %s appears twice" % (function, phase))
                rows[int(phase)] = items
        for phase in range(PERIOD):
            if phase not in rows:
                rows[phase] = default
        return rows


def bit(item):
    match = re.fullmatch(r"1'(?:d|b)([01])", item)
    if not match:
        raise SystemExit("field '%s' is not a one-bit literal" % item)
    return int(match.group(1))


class Checker:
    def __init__(self, table):
        self.table = table
        self.errors = []
        self.latency = table.latency

    def fail(self, message):
        self.errors.append(message)

    def load(self):
        issues = {}
        banks = {}
        for phase in range(PERIOD):
            row = self.table.issue[phase]
            if row is None:
                self.fail("phase %d issues nothing, so the period has an idle lane slot" % phase)
                continue
            name, second, half, job, bank = row
            if name not in self.table.codes:
                self.fail("phase %d names unknown transform %s" % (phase, name))
                continue
            passes = {"PASS_FIRST": 0, "PASS_SECOND": 1}
            if second not in passes:
                self.fail("phase %d has pass '%s'" % (phase, second))
                continue
            key = (name, passes[second], bit(half))
            if key in issues:
                self.fail("%s pass %d half %d is issued twice" % key)
            issues[key] = PERIOD * bit(job) + phase
            banks.setdefault(name, set()).add(bit(bank))
        for name in self.table.codes:
            for second in (0, 1):
                for half in (0, 1):
                    if (name, second, half) not in issues:
                        self.fail("%s pass %d half %d is never issued" % (name, second, half))
            if len(banks.get(name, ())) > 1:
                self.fail("%s uses both banks" % name)
        self.issues = issues
        self.banks = {name: min(value) for name, value in banks.items()}
        columns = {}
        for phase in range(PERIOD):
            row = self.table.wiener[phase]
            if row is None:
                continue
            active, patch, column, job = row
            if bit(active) == 0:
                continue
            match = re.fullmatch(r"3'd([0-7])", column)
            if patch not in ("PATCH_A", "PATCH_B") or not match:
                self.fail("phase %d has a malformed Wiener row" % phase)
                continue
            key = (patch[-1], int(match.group(1)))
            if key in columns:
                self.fail("Wiener column %d of patch %s is processed twice" % (key[1], key[0]))
            columns[key] = PERIOD * bit(job) + phase
        for patch in "AB":
            for column in range(8):
                if (patch, column) not in columns:
                    self.fail("Wiener column %d of patch %s is never processed" % (column, patch))
        self.columns = columns
        return not self.errors

    def time(self, name, second, half):
        return self.issues[(name, second, half)]

    def first(self, name):
        return [self.time(name, 0, 0), self.time(name, 0, 1)]

    def second(self, name):
        return [self.time(name, 1, 0), self.time(name, 1, 1)]

    def periodic(self, resource, intervals):
        """Intervals (label, start, end), inclusive, must not meet modulo the period."""
        owner = {}
        for label, start, end in intervals:
            if end - start + 1 > PERIOD:
                self.fail("%s: %s is held %d cycles, more than a period" % (resource, label, end - start + 1))
                continue
            for cycle in range(start, end + 1):
                slot = cycle % PERIOD
                if slot in owner and owner[slot] != label:
                    self.fail("%s: %s and %s both hold it in phase %d" % (resource, owner[slot], label, slot))
                    break
                owner[slot] = label

    def rules(self):
        latency = self.latency
        names = list(self.table.codes)

        # Window sources and their stability
        for name in WINDOW_FED:
            for time in self.first(name):
                if time >= PERIOD:
                    self.fail("%s reads its window at cycle %d, after the window may change" % (name, time))

        # Only two jobs are held, so every write-back falls within two periods
        for (name, second, half), time in self.issues.items():
            if time + latency >= 2 * PERIOD:
                self.fail("%s pass %d half %d leaves the lanes at cycle %d, after its job is dropped"
                          % (name, second + 1, half, time + latency))

        # Lane latency and the next-cycle rule
        for name in names:
            written = max(self.first(name)) + latency
            for time in self.second(name):
                if time <= written:
                    self.fail("%s reads the register file at cycle %d, but its last write lands at %d"
                              % (name, time, written))
            if self.second(name)[1] != self.second(name)[0] + 1 and name in ("T_PASS1_INVERSE", "T_INVERSE_A",
                                                                             "T_INVERSE_B"):
                self.fail("%s sends its two estimate halves in cycles %d and %d, not consecutive"
                          % (name, self.second(name)[0] + latency + 1, self.second(name)[1] + latency + 1))

        # Bank use and live entries
        holds = {0: [], 1: []}
        live = [0] * PERIOD
        writes = [0] * PERIOD
        reads = [0] * PERIOD
        for name in names:
            start = min(self.first(name)) + latency
            end = max(self.second(name))
            holds[self.banks[name]].append((name, start, end))
            for time in self.first(name):
                writes[(time + latency) % PERIOD] += PORTS
                for cycle in range(time + latency, end + 1):
                    live[cycle % PERIOD] += 4
            for time in self.second(name):
                reads[time % PERIOD] += PORTS
        for bank in (0, 1):
            self.periodic("bank %d" % bank, holds[bank])
        for phase in range(PERIOD):
            if live[phase] > RF_ENTRIES:
                self.fail("phase %d has %d live register-file entries" % (phase, live[phase]))
            if writes[phase] > PORTS:
                self.fail("phase %d has %d register-file writes" % (phase, writes[phase]))
            if reads[phase] > PORTS:
                self.fail("phase %d has %d register-file reads" % (phase, reads[phase]))

        # Pass-1 threshold path straight into the inverse
        forward = "T_PASS1_FORWARD"
        inverse = "T_PASS1_INVERSE"
        for half in (0, 1):
            if self.time(inverse, 0, half) != self.time(forward, 1, half) + latency:
                self.fail("pass-1 inverse half %d issues at %d, not when the thresholded column leaves the lane (%d)"
                          % (half, self.time(inverse, 0, half), self.time(forward, 1, half) + latency))
        threshold = max(self.first(forward)) + THRESHOLD_READY
        compares = [time + latency for time in self.second(forward)]
        if min(compares) < threshold:
            self.fail("pass-1 threshold is ready at %d, but the first compare is at %d" % (threshold, min(compares)))
        if max(compares) >= threshold + PERIOD:
            self.fail("pass-1 threshold of the next job overwrites it before the compare at %d" % max(compares))
        weight = max(compares) + COUNT_READY
        estimates = [time + latency for time in self.second(inverse)]
        if min(estimates) < weight:
            self.fail("pass-1 weight is ready at %d, after the first estimate row at %d" % (weight, min(estimates)))
        if max(estimates) > weight - 1 + PERIOD:
            self.fail("pass-1 weight of the next job overwrites it before the estimate at %d" % max(estimates))

        # Noise-table look-ups, one a cycle
        lookups = [("T_PASS1_FORWARD", max(self.first(forward)) + LOOKUP_CYCLE)]

        # Wiener path and staging
        pilot_staging = {}
        noisy_staging = {}
        gained_staging = {}
        wiener = []
        for patch in "AB":
            pilot = "T_PILOT_" + patch
            noisy = "T_NOISY_" + patch
            inverse = "T_INVERSE_" + patch
            if self.first(inverse)[1] != self.first(inverse)[0] + 1:
                self.fail("%s first-pass halves are not in consecutive cycles" % inverse)
            variance = max(self.first(pilot)) + VARIANCE_READY
            lookups.append((pilot, max(self.first(pilot)) + LOOKUP_CYCLE))
            last = None
            for column in range(8):
                start = self.columns[(patch, column)]
                half = column // 4
                wiener.append(("patch %s column %d" % (patch, column), start, start))
                pilot_in = self.time(pilot, 1, half) + latency + 1
                noisy_in = self.time(noisy, 1, half) + latency + 1
                if start < pilot_in:
                    self.fail("Wiener column %d of %s starts at %d, before its pilot column is staged (%d)"
                              % (column, patch, start, pilot_in))
                if start + WIENER_NOISY < noisy_in:
                    self.fail("Wiener column %d of %s reads noise at %d, before its noisy column is staged (%d)"
                              % (column, patch, start + WIENER_NOISY, noisy_in))
                if start < variance or start >= variance + PERIOD:
                    self.fail("Wiener column %d of %s at %d falls outside its variance (%d to %d)"
                              % (column, patch, start, variance, variance + PERIOD - 1))
                ready = start + WIENER_READY
                used = self.time(inverse, 0, half)
                if used < ready:
                    self.fail("%s half %d issues at %d, before gained column %d is ready (%d)"
                              % (inverse, half, used, column, ready))
                pilot_staging.setdefault(column, []).append((patch, pilot_in, start))
                noisy_staging.setdefault(column, []).append((patch, noisy_in, start + WIENER_NOISY))
                gained_staging.setdefault(column, []).append((patch, ready, used))
                last = start if last is None else max(last, start)
            weight = last + GAIN_SUM_READY
            estimates = [time + latency for time in self.second(inverse)]
            if min(estimates) < weight:
                self.fail("pass-2 weight of %s is ready at %d, after its first estimate row at %d"
                          % (patch, weight, min(estimates)))
            if max(estimates) > weight - 1 + PERIOD:
                self.fail("pass-2 weight of %s is overwritten by the next job before the estimate at %d"
                          % (patch, max(estimates)))
        self.periodic("Wiener path", wiener)
        for column in range(8):
            self.periodic("pilot staging column %d" % column, pilot_staging[column])
            self.periodic("noisy staging column %d" % column, noisy_staging[column])
            self.periodic("gained staging column %d" % column, gained_staging[column])
        self.periodic("noise-table look-up", [(name, time, time) for name, time in lookups])

        # Estimates, in order and in time
        arrivals = []
        for name in ("T_PASS1_INVERSE", "T_INVERSE_A", "T_INVERSE_B"):
            arrivals += [time + latency + 1 for time in self.second(name)]
        if max(arrivals) > LAST_ESTIMATE:
            self.fail("the last estimate arrives %d cycles after the boundary" % max(arrivals))
        if max(arrivals) - min(arrivals) >= PERIOD:
            self.fail("estimates span %d cycles, so jobs would overtake" % (max(arrivals) - min(arrivals) + 1))
        self.arrivals = arrivals

    def report(self):
        order = sorted(self.issues.items(), key=lambda item: item[1])
        for (name, second, half), time in order:
            print("  cycle %2d  phase %2d  job %d  %-16s pass %d half %d  bank %d"
                  % (time, time % PERIOD, time // PERIOD, name, second + 1, half, self.banks[name]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", nargs="?", default=os.path.join(ROOT, "rtl", "dnr_schedule_table.vh"))
    parser.add_argument("--expect-failure", action="store_true",
                        help="exit 0 only when some rule is broken")
    parser.add_argument("--list", action="store_true", help="print the issue order")
    options = parser.parse_args()

    checker = Checker(Table(options.table))
    if checker.load():
        checker.rules()
    if options.list and not checker.errors:
        checker.report()
    for message in checker.errors:
        print("check_schedule: %s: %s" % (os.path.relpath(options.table), message))
    broken = bool(checker.errors)
    if not broken:
        print("check_schedule: %s: all rules hold, estimates at cycles %s"
              % (os.path.relpath(options.table), " ".join(str(t) for t in sorted(checker.arrivals))))
    if options.expect_failure:
        if broken:
            print("check_schedule: the broken table fails, as expected")
            return 0
        print("check_schedule: the table was expected to fail but passes")
        return 1
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
