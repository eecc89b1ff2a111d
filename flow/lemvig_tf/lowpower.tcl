# Clock-gated top settings, over the release's
