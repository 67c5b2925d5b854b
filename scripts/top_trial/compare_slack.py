import re
import sys

MARGIN_PS = 0.5


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            name, group, setup, hold = [word.strip("{}") for word in re.findall(r"\{[^}]*\}|\S+", line)]
            slacks[name] = (group, setup, hold)
    return slacks


def main():
    model = read_slacks(sys.argv[1])
    flat = read_slacks(sys.argv[2])
    missing = sorted(set(model) ^ set(flat))

    # MODEL AGAINST FLAT
    # A positive difference is the model's pessimism.
    rows = {}
    optimistic = []
    for name in sorted(set(model) & set(flat)):
        group = model[name][0]
        for side, index in (("setup", 1), ("hold", 2)):
            if model[name][index] == "-" or flat[name][index] == "-":
                continue
            difference = float(flat[name][index]) - float(model[name][index])
            key = (group, side)
            low, high, count = rows.get(key, (difference, difference, 0))
            rows[key] = (min(low, difference), max(high, difference), count + 1)
            if difference < -MARGIN_PS:
                optimistic.append(f"{name} {side} {-difference:.1f} ps")

    print(f"{'group':<12} {'check':<6} {'pins':>5} {'least (ps)':>11} {'most (ps)':>10}")
    for (group, side), (low, high, count) in sorted(rows.items()):
        print(f"{group:<12} {side:<6} {count:>5} {low:>11.1f} {high:>10.1f}")
    print(f"COMPARE {len(optimistic)} pin checks where the model is optimistic by more than {MARGIN_PS} ps")
    for line in optimistic[:20]:
        print(f"COMPARE optimistic {line}")
    for name in missing[:20]:
        print(f"COMPARE timed on one side only: {name}")
    if optimistic or missing or not rows:
        sys.exit(1)


if __name__ == "__main__":
    main()
