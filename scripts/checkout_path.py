"""Paths as the checkout names them, for the texts of the layout pictures."""
import os

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def checkout_path(path):
    """PATH relative to the root of the checkout, or None for a file outside it.

    A file reached by its real path through a link of the checkout, such as the build folder on
    another disk, is named through that link.
    """
    absolute = os.path.abspath(path)
    if os.path.commonpath([absolute, root]) == root:
        return os.path.relpath(absolute, root)
    real = os.path.realpath(path)
    bases = [("", os.path.realpath(root))]
    for name in sorted(os.listdir(root)):
        if os.path.islink(os.path.join(root, name)):
            bases.append((name, os.path.realpath(os.path.join(root, name))))
    for name, base in bases:
        if os.path.commonpath([real, base]) == base:
            return os.path.normpath(os.path.join(name, os.path.relpath(real, base)))
    return None
