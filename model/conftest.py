# Test options for the reference model

import os

import pytest


def pytest_addoption(parser):
    parser.addoption("--slow", action="store_true", help="also run the long model runs")


def pytest_configure(config):
    config.addinivalue_line("markers", "slow: long model run, skipped unless --slow or CTR_SLOW=1")


def pytest_collection_modifyitems(config, items):
    if config.getoption("--slow") or os.environ.get("CTR_SLOW") == "1":
        return
    skip = pytest.mark.skip(reason="long run: use --slow or CTR_SLOW=1")
    for item in items:
        if "slow" in item.keywords:
            item.add_marker(skip)


@pytest.fixture
def progress(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say
