# Flow-only additions to the functional constraints: none at the top level
