#!/usr/bin/env python3
import argparse
import json
import sys

# Shares of the drop per rail (Capture buffer specification, Power grid and IR drop)
SHARES = {"capbuf_bank": 1.0, "capbuf": 2.0}
TOTAL = 3.0


def drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"IR SPLIT FAIL: {level}: cannot read {path}: {error}")
    if report.get("name") != level:
        sys.exit(f"IR SPLIT FAIL: {path} is the report of {report.get('name')}, not {level}")
    value = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        sys.exit(f"IR SPLIT FAIL: {level}: {path} has no ir_drop_pct figure")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", default="build/signoff/capbuf_bank/report.json")
    parser.add_argument("--top", default="build/signoff/capbuf/report.json")
    args = parser.parse_args()

    drops = {"capbuf_bank": drop(args.bank, "capbuf_bank"), "capbuf": drop(args.top, "capbuf")}
    failed = []
    for level, value in drops.items():
        print(f"{level}: {value:.3f}% of the supply, share {SHARES[level]:.1f}%")
        if value > SHARES[level]:
            failed.append(f"{level} {value:.3f}% over its {SHARES[level]:.1f}%")
    total = sum(drops.values())
    print(f"both levels: {total:.3f}%, budget {TOTAL:.1f}%")
    if total > TOTAL:
        failed.append(f"both levels {total:.3f}% over {TOTAL:.1f}%")
    if failed:
        print("IR SPLIT FAIL: " + "; ".join(failed))
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
