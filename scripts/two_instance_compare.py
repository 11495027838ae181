import sys

# Compares the boundary slacks of the model case with those of the flat case, one corner a pair of tables.
# Fails on a difference above the limit, on a pin or check missing from either table, and on a path that
# either case did not find.
LIMIT_PS = 5.0


def read(path):
    rows = {}
    with open(path) as table:
        header = next(table, "").split()
        if header[:3] != ["pin", "check", "slack_ps"]:
            sys.exit(f"two_instance_compare: {path} is not a boundary table")
        for line in table:
            fields = line.split(None, 3)
            if len(fields) < 3:
                sys.exit(f"two_instance_compare: unparsed line in {path}: {line.rstrip()}")
            pin, check, slack = fields[:3]
            rows[(pin, check)] = (slack, fields[3].strip() if len(fields) > 3 else "")
    if not rows:
        sys.exit(f"two_instance_compare: {path} holds no path")
    return rows


def interface(pin):
    return pin.split("/")[-1].split("_")[0]


def main():
    pairs = sys.argv[1:]
    if not pairs or len(pairs) % 3:
        sys.exit("usage: two_instance_compare.py CORNER MODEL_TABLE FLAT_TABLE ...")
    failures = []
    print(f"{'corner':6} {'port':5} {'check':5} {'paths':>5} {'worst model':>12} {'worst flat':>11} {'largest diff':>13}  pin")
    for index in range(0, len(pairs), 3):
        corner, model_path, flat_path = pairs[index:index + 3]
        model = read(model_path)
        flat = read(flat_path)
        for key in sorted(set(model) ^ set(flat)):
            failures.append(f"{corner} {key[0]} {key[1]}: in only one of the two cases")
        for key in sorted(set(model) & set(flat)):
            if key[1] == "clock":
                print(f"{corner:6} clock {key[0]}: carried by the data rows that it clocks")
        interfaces = sorted({interface(key[0]) for key in set(model) & set(flat) if key[1] != "clock"})
        for check in ("setup", "hold"):
            keys = sorted(key for key in set(model) & set(flat) if key[1] == check)
            if not keys:
                failures.append(f"{corner} {check}: no boundary path")
                continue
            for group in interfaces:
                largest = (-1.0, "-")
                worst_model = worst_flat = None
                count = 0
                for key in (key for key in keys if interface(key[0]) == group):
                    count += 1
                    model_slack, flat_slack = model[key][0], flat[key][0]
                    if "none" in (model_slack, flat_slack):
                        failures.append(f"{corner} {key[0]} {check}: no path (model {model_slack}, flat {flat_slack})")
                        continue
                    model_slack, flat_slack = float(model_slack), float(flat_slack)
                    worst_model = model_slack if worst_model is None else min(worst_model, model_slack)
                    worst_flat = flat_slack if worst_flat is None else min(worst_flat, flat_slack)
                    difference = abs(model_slack - flat_slack)
                    if difference > largest[0]:
                        largest = (difference, key[0])
                    if difference > LIMIT_PS:
                        failures.append(f"{corner} {key[0]} {check}: model {model_slack:.2f} ps, flat {flat_slack:.2f} ps,"
                                        f" {difference:.2f} ps apart")
                print(f"{corner:6} {group:5} {check:5} {count:5d}"
                      f" {worst_model if worst_model is not None else float('nan'):12.2f}"
                      f" {worst_flat if worst_flat is not None else float('nan'):11.2f} {largest[0]:13.2f}  {largest[1]}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"two_instance_compare: {len(failures)} failures against {LIMIT_PS} ps")
        sys.exit(1)
    print(f"two_instance_compare: every boundary path within {LIMIT_PS} ps")


if __name__ == "__main__":
    main()
