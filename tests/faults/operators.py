"""The fixed list of fault operators. Each maps a source line to its faulty twin."""
import re

SWAPS = {
    "cmp": [("<=", "<"), (">=", ">"), ("==", "!="), ("!=", "=="), ("<", "<="), (">", ">=")],
    "arith": [(" + ", " - "), (" - ", " + "), (" * ", " / ")],
    "logic": [("&&", "||"), ("||", "&&"), ("true", "false"), ("false", "true")],
}
NUMBER = re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])")

OPERATORS = ["cmp", "arith", "logic", "const", "delete"]


def _swap(text, pairs):
    for old, new in pairs:
        index = text.find(old)
        if index < 0:
            continue
        if old in ("<", ">") and text[index:index + 2] in ("<=", ">=", "<<", ">>", "->", "=>"):
            continue
        if old in ("<", ">") and (text[index - 1:index] in ("-", "=", "<", ">")):
            continue
        return text[:index] + new + text[index + len(old):]
    return None


def mutate(text, op):
    if op in SWAPS:
        return _swap(text, SWAPS[op])
    if op == "const":
        match = NUMBER.search(text)
        if not match:
            return None
        value = match.group(1)
        new = str(float(value) * 2) if "." in value else str(int(value) * 2 + 1)
        return text[:match.start(1)] + new + text[match.end(1):]
    if op == "delete":
        stripped = text.strip()
        if stripped.endswith(";") and not stripped.startswith(("let ", "fn ", "pub ", "use ", "return")):
            return ""
        if stripped.startswith(("set_", "create_", "set ")):
            return ""
        return None
    raise ValueError(op)


def applicable(text):
    return [op for op in OPERATORS if mutate(text, op) not in (None, text)]
