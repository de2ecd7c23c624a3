# expect: VDD has shapes on \['M8'\]
# Bad abstract for scripts/views: the VDD straps declared on M8 instead of M9
def patch(text):
    start = text.index("  PIN VDD\n")
    end = text.index("  END VDD\n")
    return text[:start] + text[start:end].replace("LAYER M9 ;", "LAYER M8 ;") + text[end:], "VDD moved to M8"
