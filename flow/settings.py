import sys
import tomllib


def load(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def lookup(settings, key):
    value = settings
    for part in key.split("."):
        value = value[part]
    return value


if __name__ == "__main__":
    path, key = sys.argv[1:3]
    value = lookup(load(path), key)
    print(" ".join(str(item) for item in value) if isinstance(value, list) else value)
