"""reStructuredText output shared by the hand-off scripts."""


def write_document(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
