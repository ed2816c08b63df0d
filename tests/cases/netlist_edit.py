import re


def tie_pin(text, instance, pin, value):
    """Returns the netlist text with one pin of one instance tied to a constant."""
    # the instance is written with an escaped name when it holds brackets or dots
    name = re.escape(instance) if re.fullmatch(r"[A-Za-z_]\w*", instance) else re.escape("\\" + instance) + r"\s"
    found = re.search(name + r"[^;]*?\." + pin + r"\(([^)]*)\)", text)
    if not found:
        raise SystemExit(f"no {pin} connection of {instance}")
    start, end = found.span(1)
    return text[:start] + value + text[end:]
